kind = "block"
kit = "asap7"
cells = 36000                      # twice the MAC partition's estimate of 18,000

[limits]
ir_drop_pct = 2.0                  # the partitions' share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 5.0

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

# OUTLINE AT THE UTILIZATION TARGET
[[goal]]
figure = "die_area_um2"            # 52% utilization gives 27,365 um2 at RTL freeze, in any shape; 1% for row and site rounding
max = 27640
