# TREE AND ROUTING SETTINGS
# A level may keep settings for the tree and routing stages in flow/LEVEL/routing.tcl, which
# feeds those stages alone and overrides the defaults below. layer_adjustments holds a
# layer's own adjustment where it differs (layer and value pairs). route_iterations is the
# index of the detailed router's last pass, counted from 0.
proc load_routing_settings {} {
  global level layer_adjustment m2_adjustment repair_timing_after_tree repair_at_global_route
  global route_iterations global_route_iterations global_route_overflow_allowed clock_wide_rules
  global decap_fill clock_leaf_span_um repair_design_after_tree partition_blockage_layers
  global clock_max_wire_um layer_adjustments keep_repeaters_in_setup_repair hold_buffer_percent
  global setup_repair_after_tree clock_gate_sinks clock_bottom_layer
  set layer_adjustment 0.25
  set m2_adjustment 0.45
  set layer_adjustments {}
  set repair_timing_after_tree 1
  set setup_repair_after_tree 1
  set repair_at_global_route 1
  set route_iterations 64
  set global_route_iterations 100
  set global_route_overflow_allowed 0
  set clock_wide_rules 1
  set decap_fill 0
  set clock_leaf_span_um 0
  set clock_max_wire_um 0
  set repair_design_after_tree 0
  set partition_blockage_layers {}
  set keep_repeaters_in_setup_repair 0
  set hold_buffer_percent 12
  set clock_gate_sinks 0
  set clock_bottom_layer M4
  if {[file exists flow/$level/routing.tcl]} {
    uplevel #0 [list source flow/$level/routing.tcl]
  }
}
