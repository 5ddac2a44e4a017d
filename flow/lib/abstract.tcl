source flow/lib/common.tcl

# The views are written one corner a session and without the input driver, since
# write_timing_model folds the driving cell into every arc and gives every view the slow
# clock to output when several corners are loaded.
set corner $::env(VIEW_CORNER)
set ::writing_views 1
load_stage 3_place $corner
estimate_parasitics -placement

file mkdir $build/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/abstract/$level.$corner.lib
