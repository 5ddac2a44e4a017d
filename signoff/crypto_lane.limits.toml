kind = "block"
kit = "asap7"
cells = 54000                      # twice the lane's estimate of 27,000

[limits]
ir_drop_pct = 2.0                  # the partitions' share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0

[timing]
max_slew_ns = 0.1

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.006, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.006, 0.3]
