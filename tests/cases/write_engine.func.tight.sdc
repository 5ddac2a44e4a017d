# Functional constraints of the top with 950 ps of setup uncertainty on clk_core, which
# leaves 50 ps for every path between the partitions, so the flat timing check must fail.
source constraints/write_engine.func.sdc
set_clock_uncertainty -setup 950 [get_clocks clk_core]
