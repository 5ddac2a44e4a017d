source flow/lib/common.tcl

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

write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)
