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
set south_strip 20.0
set max_route_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set transmit_first {u_transmit.first_*}
set transmit_second {u_transmit.second_* pt_out_data*}   ;# the second stage drives pt_out_data directly

# SCAN
set scan_enable scan_en
set scan_enable_tree_um 8.0                ;# leaf square of the scan enable's tree
set reset_ports {rst_core_n rst_pt_n}
set scan_chains_per_clock {clk_core 20 clk_pt 4}
set scan_first_port 88

# PLACEMENT
# The distributor area is sized for its cells at half utilization after a growth of 1.3, so
# they fill 65% of its free sites. At a target density of 0.60 the placer spread them into
# the channels and the south strip, 100 um and more from the distributor (runs T6 and T9):
# the target lies above their fill, so that they stay in their own area.
set place_density 0.80
set incremental_timing_driven 0            ;# see the flow's timing-driven placement
