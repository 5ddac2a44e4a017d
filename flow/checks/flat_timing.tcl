set mode $::env(MODE)
set corner $::env(CORNER)
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set require_spef [expr {[info exists ::env(REQUIRE_SPEF)] && $::env(REQUIRE_SPEF)}]
set partitions {u_lane0 crypto_lane u_lane1 crypto_lane u_lane2 crypto_lane u_lane3 crypto_lane u_mac mac_partition}
source flow/lib/platform.tcl

proc stop {message} {
  puts "FLAT TIMING FAIL $::mode $::corner: $message"
  exit 1
}

# PARASITICS
# signoff's own run leaves each level's netlist and its parasitics for each corner in its
# output folder. The flow's last stage writes one SPEF for each level beside its netlist,
# since ASAP7 has one set of RC rules. Without either, the netlists are timed with pin
# loads alone.
proc signoff_spef {level corner} {
  foreach name [dict get {SS {SS ss slow} FF {FF ff fast}} $corner] {
    set file $::signoff_out/$level/parasitics/$name.spef
    if {[file exists $file]} {
      return $file
    }
  }
  return ""
}

set levels {crypto_lane mac_partition write_engine}
set source signoff
foreach level $levels {
  dict set netlists $level $signoff_out/$level/layout/final.v
  dict set spefs $level [signoff_spef $level $corner]
  if {[dict get $spefs $level] eq "" || ![file exists [dict get $netlists $level]]} {
    set source flow
  }
}
if {$source eq "flow"} {
  foreach level $levels {
    dict set netlists $level $flow_build/$level/$stage.v
    dict set spefs $level $flow_build/$level/$stage.spef
    if {![file exists [dict get $spefs $level]]} {
      set source none
    }
  }
}
if {$require_spef && $source eq "none"} {
  stop "no parasitics for every level, neither under $signoff_out nor beside the $stage netlists"
}
foreach level $levels {
  if {![file exists [dict get $netlists $level]]} {
    stop "[dict get $netlists $level] does not exist"
  }
}

# LIBRARIES
foreach lib [cell_libs $corner $vt_list] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [macro_lib $macro]
}

# NETLISTS
foreach level $levels {
  set netlist [dict get $netlists $level]
  puts "Netlist: $netlist"
  read_verilog $netlist
}
link_design write_engine
foreach {instance master} $partitions {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne $master} {
    stop "$instance is not an instance of $master"
  }
}

if {$source eq "none"} {
  puts "Parasitics: none, so the figures are a placed-netlist estimate with pin loads only (no wire load model) and ideal clocks"
} else {
  read_spef [dict get $spefs write_engine]
  puts "Parasitics: [dict get $spefs write_engine]"
  foreach {instance master} $partitions {
    read_spef -path $instance [dict get $spefs $master]
    puts "Parasitics: [dict get $spefs $master] on $instance"
  }
}

# CONSTRAINTS
# The top's SDC is read on the flat design. The partitions' SRAMs have a typical view alone,
# so they take the same derates as in the partitions' own constraints.
# On a layout with its clock trees, the port budgets of the SDC count from the propagated
# clock arrival, which the SDC measures once clock_tree_built is set.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$sdc_dir/write_engine.$mode.sdc"}]
puts "Constraints: $sdc"
if {$source ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated flop unclocked in shift mode. The scan enable is freed there, so that those flops
# are timed too, with their functional paths held to the shift clock as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$source ne "none"} {
  set_propagated_clock [all_clocks]
}

# BOUNDARY PATHS
# Every partition port but the clock is registered inside the partition, so each path
# through a partition pin crosses a boundary.
proc boundary_pins {instance direction} {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq $direction && ![string match */clk_core [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A path object lives only until the next search, so each search keeps its figures as text.
proc worst_path {delay pins} {
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set worst [dict create max {} min {}]
set rows {}
foreach {instance master} $partitions {
  foreach direction {input output} {
    set pins [boundary_pins $instance $direction]
    foreach delay {max min} {
      set found [worst_path $delay $pins]
      lappend rows [list $instance $direction $delay {*}$found]
      if {$found eq ""} continue
      set best [dict get $worst $delay]
      if {$best eq "" || [lindex $found 0] < [lindex $best 0]} {
        dict set worst $delay [list {*}$found $pins]
      }
    }
  }
}

# REPORT
puts ""
puts [format "%-8s %-7s %-6s %10s  %s" partition side check "slack ps" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row instance direction delay slack start end
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set side [expr {$direction eq "input" ? "into" : "out of"}]
  if {$slack eq ""} {
    puts [format "%-8s %-7s %-6s %10s  %s" $instance $side $check "-" "no constrained path"]
  } else {
    puts [format "%-8s %-7s %-6s %10.1f  %s -> %s" $instance $side $check $slack $start $end]
  }
}

set failures 0
set figures {}
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set best [dict get $worst $delay]
  if {$best eq ""} {
    puts "FAIL  no $check path crosses a partition boundary"
    lappend figures none
    incr failures
    continue
  }
  lassign $best slack start end pins
  lappend figures [format %.1f $slack]
  puts ""
  puts "Worst $check path across a partition boundary:"
  report_checks -from $start -through $pins -to $end -path_delay $delay -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  if {$slack < 0} {
    incr failures
  }
}
lassign $figures setup hold

set kind [expr {$source eq "none" ? "FLAT TIMING ESTIMATE" : "FLAT TIMING"}]
if {$failures} {
  puts "$kind FAIL $mode $corner: worst crossing setup $setup ps, hold $hold ps"
  exit 1
}
puts "$kind PASS $mode $corner: worst crossing setup $setup ps, hold $hold ps"
