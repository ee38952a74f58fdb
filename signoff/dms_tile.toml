# ----------------------------------------------------------------------
# dms_tile.toml    Sign-off configuration of the CNN tile
# ----------------------------------------------------------------------

include = ["signoff/dms_tile.limits.toml", "signoff/dms_tile_ir.toml"]
design  = "designs/dms_tile.json"

[files]
synth = "build/dms_tile/1_synth.v"
odb   = "build/dms_tile/6_final.odb"
gds   = "build/dms_tile/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dms_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dms_tile_shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# The top owns 70% of the period on paths into a tile and 60% after a
# tile output, so the tile keeps 30% and 40%.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 70]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ======================================================================
# Macros of the bench's top
# ======================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ======================================================================
# Power
# ======================================================================

# The bench's sustained full-rate run gives the activity. The sources,
# at the top's M8 via stacks over the worst-aligned copy, stand in
# signoff/dms_tile_ir.toml (make tile-ir-sources).
[power]
workload = "test=workload"

# ======================================================================
# Bench at the tile's own ports
# ======================================================================

# Drives the tile's ports with its own reference network and checks
# res_data every cycle, which reaches tile mutants that the top's
# sequencer never exercises (layer-0 slots, slots during a reset).
[[extra_bench]]
top      = "tb_dms_tile"
files    = ["tb/tb_dms_tile.sv"]
plusargs = ["+seed=1"]
