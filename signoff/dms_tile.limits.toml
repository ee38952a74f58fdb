# ----------------------------------------------------------------------
# dms_tile.limits.toml    Sign-off limits of the CNN tile
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 53000                      # twice the tile's estimate of 26,500 cells

[limits]
ir_drop_pct = 0.4                  # tile share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9469                 # 1.056 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]
