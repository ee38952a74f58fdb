# ----------------------------------------------------------------------
# gorai_dms.toml    Sign-off configuration of the Gorai-DMS top
# ----------------------------------------------------------------------

include  = ["signoff/gorai_dms.limits.toml", "signoff/gorai_dms_bumps.toml"]
design   = "designs/gorai_dms.json"
patience = 4

[files]
synth = "build/gorai_dms/1_synth.v"
odb   = "build/gorai_dms/6_final.odb"
gds   = "build/gorai_dms/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gorai_dms_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gorai_dms_shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dms_tile"
lef  = "build/dms_tile/views/dms_tile.lef"
gds  = "build/dms_tile/6_final.gds"
lib  = { slow = "build/dms_tile/views/dms_tile_slow.lib", typical = "build/dms_tile/views/dms_tile_typical.lib", fast = "build/dms_tile/views/dms_tile_fast.lib" }

# ======================================================================
# Crossings
# ======================================================================

# The crossings search takes scan_en as 0 in every mode. The shift SDC
# leaves scan_en free, so the reset synchronizers' inputs are crossings in
# shift mode as well, with the same structure as in the functional mode.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pins, sampled by dms_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_regs.cfg_rst_late_n"]
modes  = ["func", "shift"]
reason = "the bridge's core half is reset one cfg_clk cycle after the cfg half, through u_bridge_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req_q", "u_regs.core_ack"]
reason = "request and acknowledge of the register-port handshake, each through a two-flop dms_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_we_q", "u_regs.cfg_addr_q", "u_regs.cfg_wdata_q", "u_regs.core_rdata"]
reason = "held from before the request (or acknowledge) is synchronized, and captured by clock gates enabled from req_sync and ack_sync"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ======================================================================
# Power
# ======================================================================

# The bench's sustained full-rate run (test=workload) gives the activity.
# The bump feed points stand in signoff/gorai_dms_bumps.toml, written from
# the floorplan by make top-bumps.
# The bench loads weights over a fast cfg_clk to save time, and the
# workload run loads them at the SDC's period (load_ns) instead, since
# no clock may run faster than it is signed off. Power counts the
# sustained full-rate stretch that the bench marks.
[power]
workload = "test=workload +load_ns=10"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
