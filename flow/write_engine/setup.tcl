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

# CLOCK TREE
# The distributor's head registers capture the ingress ports behind the head's clock gate,
# whose branch the tree clocked at 782.7 ps against the 970.9 ps mean that the port delays
# count from (T21 at global route: -206.8 ps from in_domain[2]). Its branch is delayed to the
# registers' mean (flow/lib/capture.tcl).
set capture_gates {*u_distributor.u_head_gate*}
# Each partition's registers are brought to the top's mean clock arrival by buffers in front
# of its clock pin (flow/lib/capture.tcl): after T21's tree the lanes' stood 88 to 100 ps and
# u_mac's 143 ps before the top's own.
set partition_clock_pin clk_core
