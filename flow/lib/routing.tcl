# TREE AND ROUTING SETTINGS
# A level may keep settings for the tree and routing stages in flow/LEVEL/routing.tcl, which
# feeds those stages alone: layer_adjustment and m2_adjustment for the global router, and
# repair_timing_after_tree (1 unless set) for the timing repairs after the tree.
proc load_routing_settings {} {
  global level layer_adjustment m2_adjustment repair_timing_after_tree
  set layer_adjustment 0.25
  set m2_adjustment 0.45
  set repair_timing_after_tree 1
  if {[file exists flow/$level/routing.tcl]} {
    uplevel #0 [list source flow/$level/routing.tcl]
  }
}
