source flow/lib/common.tcl

# The views are written one corner a session and without the input driver, since
# write_timing_model folds the driving cell into every arc and gives every view the slow
# clock to output when several corners are loaded.
set corner $::env(VIEW_CORNER)
set ::writing_views 1
if {$::env(ABSTRACT_STAGE) eq "finish"} {
  set ::clock_tree_built 1
  load_stage final $corner
  read_spef $build/final.spef
} elseif {$::env(ABSTRACT_STAGE) eq "cts"} {
  # A view of the built tree with placement parasitics, so that the top can be planned
  # against the partition's clock insertion while the partition is routed. Its insertion
  # differs from the finished view's by the routed clock wires.
  set ::clock_tree_built 1
  load_stage 4_cts $corner
  estimate_parasitics -placement
} else {
  load_stage 3_place $corner
  estimate_parasitics -placement

  # IDEAL CLOCK NETWORK
  # The placed partition has no clock tree yet: each clock gate drives its few hundred flops
  # directly, about 1.7 ns at SS. The arcs are timed with the ideal clock of this stage, but
  # the view's clock tree path would take that gate delay, and the top subtracts it from every
  # clock to output (about -1400 ps). The gates and their nets are therefore given no delay,
  # so that the view's insertion is zero like its arcs.
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set gated_clock [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] -to $gated_clock 0
    foreach load [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"] {
      set_assigned_delay -net -from $gated_clock -to $load 0
    }
  }
}

# SCAN ENABLE
# The flow's sessions take scan_en out of timing, but the view keeps its arcs, so that the top
# times its own share of the shift period into each partition against the partition's share.
unset_path_exceptions -from [get_ports $scan_enable]

file mkdir $build/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/abstract/$level.$corner.lib

# No view may give a negative cell delay, and the view of a placed partition no insertion.
set handle [open $build/abstract/$level.$corner.lib]
set text [read $handle]
close $handle
if {$::env(ABSTRACT_STAGE) eq "place"} {
  foreach {match kind value} [regexp -all -inline {timing_type : (m(?:in|ax)_clock_tree_path);\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"} $text] {
    if {abs($value) > 0.001} {
      utl::error FLW 60 "$level $corner view: $kind of $value ps"
    }
  }
}
foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s+(?:index_1\("[^"]*"\);\s+)?values\("([^"]+)"} $text] {
  if {[string match *-* $values]} {
    utl::error FLW 61 "$level $corner view: negative delay in $values"
  }
}
