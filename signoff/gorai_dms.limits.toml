# ----------------------------------------------------------------------
# gorai_dms.limits.toml    Sign-off limits of the Gorai-DMS top
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 2.0                  # top share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 8.0     # per weight bank
macro_mw.fakeram_256x64 = 4.0      # per line buffer

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9469                 # 1.056 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.028]

# ports in func
[[timing.port]]
name = "mos_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "band_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput of the peak workload
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0
