set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set out $::env(OUT)
source flow/lib/platform.tcl
source flow/$level/setup.tcl

proc stop {message} {
  puts "ENDPOINT SLACK FAIL $::level $::mode $::corner: $message"
  exit 1
}

foreach file [list $netlist $spef $sdc_dir/$level.$mode.sdc] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}

# VIEWS
foreach lib [cell_libs $corner $vt_list] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
foreach partition $partitions {
  set view [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build"}]/$partition/abstract/$partition.$corner.lib
  if {![file exists $view]} {
    stop "$view does not exist"
  }
  read_liberty $view
}
read_verilog $netlist
link_design $design

# PARASITICS AND CONSTRAINTS
# The SPEF is read first, as sign-off's timer does, since the SDC's port budgets follow the
# clock arrival that the parasitics set.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc_dir/$level.$mode.sdc
set_propagated_clock [all_clocks]

# SETUP SLACK BY ENDPOINT
set handle [open $out w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $handle [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $handle
if {$count == 0} {
  stop "no timed endpoint"
}
puts [format "ENDPOINT SLACK %s %s %s: %d endpoints, worst %.1f ps, in %s" $level $mode $corner $count [worst_slack -max] $out]
