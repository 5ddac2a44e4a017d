# TREE AND ROUTING SETTINGS
# A level may keep settings for the tree and routing stages in flow/LEVEL/routing.tcl, which
# feeds those stages alone: layer_adjustment and m2_adjustment for the global router,
# repair_timing_after_tree (1 unless set) for the timing repairs after the tree, and
# repair_at_global_route (1 unless set) for every repair at the global route stage, and
# route_iterations (64 unless set) for the index of the detailed router's last pass, which
# counts from 0.
proc load_routing_settings {} {
  global level layer_adjustment m2_adjustment repair_timing_after_tree repair_at_global_route
  global route_iterations
  set layer_adjustment 0.25
  set m2_adjustment 0.45
  set repair_timing_after_tree 1
  set repair_at_global_route 1
  set route_iterations 64
  if {[file exists flow/$level/routing.tcl]} {
    uplevel #0 [list source flow/$level/routing.tcl]
  }
}
