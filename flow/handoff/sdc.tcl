source flow/lib/common.tcl

# CONSTRAINTS
proc sdc_file {mode} {
  return $::env(VIEW_SDC_DIR)/$::level.$mode.sdc
}

# The mode's own SDC as the level was closed, drivers included, written out with the port
# delays' reference pins resolved on the finished tree, so that it needs no sourced files.
set ::clock_tree_built 1
read_views SS
read_db $build/final.odb
read_spef $::env(VIEW_SPEF)
read_constraints $::env(VIEW_MODE)
write_sdc -no_timestamp $::env(VIEW_OUT)
