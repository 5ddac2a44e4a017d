# DESIGN
set design write_engine
set rtl_files [concat [glob rtl/common/*.sv] [glob rtl/lane/*.sv rtl/mac/*.sv rtl/top/*.sv]]
set partitions {crypto_lane mac_partition}
set macros {fakeram7_64x256}
set clock_period 1000

# FLOORPLAN
set utilization 0.50                      ;# of the distributor area beside the staging SRAMs
set placement_growth 1.30                 ;# placed cell area over the synthesized netlist's
set channel 12.0
set south_strip 20.0                      ;# least height, the 2:1 die gives the rest
# The rows keep the lane's height of its signed-off layout, since the lane's RTL has not
# changed since. The MAC partition and the distributor take their growth in width.
set row_height 123.12
set max_route_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set transmit_first {u_transmit.first_*}
set transmit_second {u_transmit.second_* pt_out_data*}   ;# the second stage drives pt_out_data directly

# SCAN
set scan_enable scan_en
set scan_enable_tree_um 8.0                ;# leaf square of the scan enable's tree
set reset_ports {rst_core_n rst_pt_n}
set scan_chains_per_clock {clk_core 16 clk_pt 4}
set scan_first_port 92

# PLACEMENT
# The distributor area is sized for its cells at half utilization after a growth of 1.3, so
# they fill 65% of its free sites. At a target density of 0.60 the placer spread them into
# the channels and the south strip, 100 um and more from the distributor (runs T6 and T9):
# the target lies above their fill, so that they stay in their own area.
set place_density 0.80
set incremental_timing_driven 0            ;# see the flow's timing-driven placement

# CLOCK TREE
# The tree builder hangs the clock gates and the partitions from its macro tree, which it
# balances coarsely against the register tree. On T21's routed layout at SS the gated
# registers, the head registers that capture the ingress ports among them, stood at 767 to
# 827 ps and the queue and tracker entries at 845 to 890 ps (mean 827.4 ps), and the
# partitions' registers up to 42 ps after the mean. Early subtrees, partitions included, are
# delayed to the late group's arrival (flow/lib/capture.tcl); a BUFx4 in front of a
# partition's clock pin delayed it by about 25 ps at SS in T21's tree.
set partition_clock_pin clk_core
set clock_balance_step_ps 25.0
set clock_balance_tolerance_ps 10.0
set clock_balance_rounds 8
