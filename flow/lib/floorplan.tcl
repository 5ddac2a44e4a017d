source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/outline.tcl

# NETLIST
read_views
read_verilog $build/synth.v
link_design $design
read_constraints

# Buffers that ABC added for fanout are dropped; placement repair buffers by distance.
remove_buffers

# SCAN FLOPS
swap_scan_flops $scan_enable $reset_ports

# OUTLINE, MACROS AND PINS
set outline [plan_outline]
source flow/$level/floorplan.tcl

if {[llength [unplaced_ports]] > 0} {
  utl::error FLW 2 "ports without a place: [unplaced_ports]"
}
save_stage 1_floorplan
