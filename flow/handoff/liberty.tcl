source flow/lib/common.tcl

# CONSTRAINTS
proc sdc_file {mode} {
  return $::env(VIEW_SDC_DIR)/$::level.$mode.sdc
}

# One corner a session: with several corners loaded, write_timing_model gives every view the
# slow corner's clock to output, which hides hold in the level above.
set corner $::env(VIEW_CORNER)

# No input driver may enter the view, since write_timing_model folds it into every arc. The
# partitions' SDCs skip theirs under writing_views; the top's has no such switch, so the
# command is stubbed for this session and its calls are counted.
set ::writing_views 1
set skipped_drivers 0
proc set_driving_cell {args} {
  incr ::skipped_drivers
}

set ::clock_tree_built 1
load_stage final $corner
read_spef $::env(VIEW_SPEF)
puts "Driving cells left out: $skipped_drivers"

# The flow's sessions take scan_en out of timing, but the view keeps its arcs, as the flow's
# own partition views do, so that the level above can time its share of the shift period.
unset_path_exceptions -from [get_ports $scan_enable]

write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)
