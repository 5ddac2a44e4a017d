kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 5.0         # staging SRAMs; partitions count their own macros

[timing]
max_slew_ns = 0.1
max_delay_ns = 0.8                 # reset inputs into their synchronizers

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.006, 0.03]

[[timing.clock]]
name = "clk_pt"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.006, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.006, 0.3]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "in_*"                      # ingress stream from the adjacent write engine
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cpl_*"                     # completions to the adjacent write engine
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"                   # host interface across the die
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_*"                      # packet buffer transmit bus
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                         # clocks, resets and test ports in functional mode
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY, FROM THE TOP-LEVEL BENCH
[[goal]]
figure = "bench_cycles_per_line"   # sustained workload: four lines per 30 cycles
max = 7.5

[[goal]]
figure = "bench_write_latency_cycles"   # acceptance to AXI write data, no contention, two round units
max = 52

[[goal]]
figure = "bench_mac_latency_cycles"     # acceptance to MAC merged, cache hit, no contention
max = 88

# OUTLINE AT THE UTILIZATION TARGETS
[[goal]]
figure = "die_area_um2"            # partitions at 46% and 52%, channels of 12 um, W = 2H: 160,384 um2 at RTL freeze; 1% for rounding
max = 162000
