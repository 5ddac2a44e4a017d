# Standard cell area over the core less the macros, in percent.
proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return [expr {100.0 * [std_cell_area] / ($core_area - $macro_area)}]
}

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  return $cells
}

proc flavour_count {tag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
        [string match *_ASAP7_75t_$tag [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Timing, size and layout figures of a stage, and its worst paths.
proc report_stage {stage seconds} {
  global reports build level
  report_worst_slack -max -digits 1 > $reports/${stage}_timing.txt
  report_tns -digits 1 >> $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.txt
  report_design_area > $reports/${stage}_area.txt

  set file [open $reports/${stage}_summary.txt w]
  puts $file "level $level"
  puts $file "stage $stage"
  puts $file [format "wns_ps %.1f" [worst_slack -max]]
  puts $file [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $file [format "hold_ps %.1f" [worst_slack -min]]
  puts $file "slew_violations [sta::max_slew_violation_count]"
  puts $file "capacitance_violations [sta::max_capacitance_violation_count]"
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    puts $file [format "wns_%s_ps %.1f" $clock [get_property $path slack]]
  }
  puts $file [format "utilization_pct %.1f" [utilization_pct]]
  puts $file "cells [count_cells]"
  puts $file [format "cell_area_um2 %.1f" [std_cell_area]]
  set cells [count_cells]
  foreach tag {R L SL} {
    set count [flavour_count $tag]
    puts $file [format "cells_%s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $cells}]]
  }
  set die [[ord::get_db_block] getDieArea]
  puts $file [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $file "run_seconds $seconds"
  close $file
  puts [exec cat $reports/${stage}_summary.txt]
}
