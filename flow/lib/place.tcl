source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
set start [clock seconds]
load_stage 2_power

# THRESHOLD FLAVOURS
# Placement and electrical repair use the first flavour alone.
set flavour_patterns [lmap vt [lrange $vt_list 1 end] {format "*_ASAP7_75t_%s" [vt_tag $vt]}]
set_dont_use $flavour_patterns

set port_ties [tie_nets_with_ports]

# FENCES
# A level may keep its fences out of the global placement (fences_at_legalization in its
# setup). On the MAC partition the placer's spreading ran away once the fenced groups were
# placed: the wire rose from 0.53 to 5.7 million um with the overflow held at 0.33 until the
# placer diverged, timing-driven or not, and without the fences it converged. The fenced cells
# are then put into their fences after the global placement, and the fences come back for
# legalization.
if {![info exists fences_at_legalization]} {
  set fences_at_legalization 0
}
set fences {}
if {$fences_at_legalization} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set group [lindex [$region getGroups] 0]
    set members [lmap inst [$group getInsts] {$inst getName}]
    lappend fences [list [$region getName] [$region getRegionType] $boxes $members]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "Fences held back for legalization: [llength $fences]"
}

# A level may put its fenced cells into their fences ahead of the global placement and hold
# them there until the fences come back (fence_cells_fixed in its setup). Moved in only after
# the global placement, the MAC partition's line buffers left the repairs of the timing-driven
# placement on their old positions, up to 200 um from the fences. Each cell goes to the mean
# of the pins that it reaches, or else of its fenced neighbours.
if {![info exists fence_cells_fixed]} {
  set fence_cells_fixed 0
}
if {$fence_cells_fixed} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type boxes members
    lassign [lindex $boxes 0] x_low y_low x_high y_high
    set targets [dict create]
    foreach member $members {
      set inst [$block findInst $member]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set pin [$bterm getBBox]
          lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
          lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
      if {[llength $xs] > 0} {
        dict set targets $member [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
      foreach member $members {
        if {[dict exists $targets $member]} {
          continue
        }
        set inst [$block findInst $member]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
            continue
          }
          foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[dict exists $targets $other_name]} {
              lassign [dict get $targets $other_name] x y
              lappend xs $x
              lappend ys $y
            }
          }
        }
        if {[llength $xs] > 0} {
          dict set targets $member [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
      }
    }
    # Fence rows, in order of the targets' x, each cell at the free place nearest its target
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set order {}
    foreach member $members {
      if {![dict exists $targets $member]} {
        dict set targets $member [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
      }
      lappend order [list $member {*}[dict get $targets $member]]
    }
    set cursors {}
    for {set row_y $y_low} {$row_y + $row_height <= $y_high} {incr row_y $row_height} {
      dict set cursors $row_y $x_low
    }
    set moved 0.0
    foreach entry [lsort -real -index 1 $order] {
      lassign $entry member target_x target_y
      set inst [$block findInst $member]
      set width [[$inst getBBox] getDX]
      set best {}
      dict for {row_y cursor} $cursors {
        set x [expr {int(($target_x - $width / 2 - $x_low) / $site_width) * $site_width + $x_low}]
        set x [expr {max($cursor, min($x, $x_high - $width))}]
        if {$x + $width > $x_high} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
        if {$best eq {} || $cost < [lindex $best 2]} {
          set best [list $x $row_y $cost]
        }
      }
      lassign $best x row_y cost
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict set cursors $row_y [expr {$x + (($width + $site_width - 1) / $site_width) * $site_width}]
      set moved [expr {$moved + $cost}]
    }
    puts [format "Fence %s: %d cells fixed, %.0f um from their targets in all" $name [llength $members] \
      [expr {$moved / [ord::microns_to_dbu 1.0]}]]
  }
}

# GLOBAL PLACEMENT
# A level may add options of its own to both global placements (place_options in its setup)
# and place without timing (global_timing_driven 0).
if {![info exists place_options]} {
  set place_options {}
}
if {![info exists global_timing_driven]} {
  set global_timing_driven 1
}
global_placement {*}[expr {$global_timing_driven ? {-timing_driven} : {}}] -density $place_density {*}$place_options

# Each fenced cell moves to the nearest point of its fence's first box.
foreach fence $fences {
  lassign $fence name type boxes members
  lassign [lindex $boxes 0] x_low y_low x_high y_high
  foreach member $members {
    set inst [[ord::get_db_block] findInst $member]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $x_low), $x_high - [$box getDX])}]
    set y [expr {min(max($y, $y_low), $y_high - [$box getDY])}]
    $inst setLocation $x $y
  }
}

# SCAN CHAINS
foreach line [stitch_scan_chains $scan_chains_per_clock $scan_first_port] {
  puts $line
}

# ELECTRICAL REPAIR
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary/H
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# RESET GATES
# Outputs that the reset gates within the cycle take it from their own cell on the port
# buffer's net, since a branch deep in the reset's tree would use up their budget.
if {[info exists reset_gated_ports]} {
  early_reset_branches $reset_port $reset_gated_ports
}

# TIMING-DRIVEN PLACEMENT
# The repair's buffers sit on straight lines between pins, over macros too. Those that landed
# on a macro are taken off and placed again among their neighbours; the few that the placer
# still leaves on a macro are moved off it, so that legalization finds rows within reach.
# Where the incremental placement diverges (the top, with some 25,000 repair buffers), or
# ends with far more wire than it started from, every cell goes back where it was and the
# cells taken off are moved off their macros like the rest. A level may place them without
# timing (incremental_timing_driven 0): on the MAC partition the timing-driven pass cut its
# target density from 0.57 to 0.22, spread the cells to up to four times the wire and kept the
# 31,000 buffers that its repair then added (placements J2b and J3). At the top a timing-driven
# pass that ended with 27% more wire left 56,939 slew repairs once its cells were put back,
# since the buffers that it kept stayed (placement T20), so the top places them without timing.
# A level may allow more growth (incremental_wire_growth, the largest wire ratio kept).
# A level may also give the incremental placement options of its own (incremental_place_options,
# in place of place_options) and run it whether or not cells lie on macros
# (incremental_always), so that it spreads what the repair added.
if {![info exists incremental_place_options]} {
  set incremental_place_options $place_options
}
if {![info exists incremental_always]} {
  set incremental_always 0
}
if {![info exists incremental_wire_growth]} {
  set incremental_wire_growth 1.1
}
if {![info exists incremental_timing_driven]} {
  set incremental_timing_driven 1
}
set incremental_options [expr {$incremental_timing_driven ? {-timing_driven} : {}}]
set lifted [lmap entry [cells_on_macros] {[lindex $entry 0] getName}]
set saved [saved_locations]
set wire_before [placed_wire_length]
foreach name $lifted {
  [[ord::get_db_block] findInst $name] setPlacementStatus NONE
}
puts "Cells on macros taken off for placement: [llength $lifted]"
if {[llength $lifted] > 0 || $incremental_always} {
  if {[catch {global_placement -incremental {*}$incremental_options -density $place_density {*}$incremental_place_options} message]} {
    puts "Incremental placement stopped: $message"
    restore_locations $saved
  } else {
    set wire_after [placed_wire_length]
    puts [format "Incremental placement: wire %.0f um before, %.0f um after" $wire_before $wire_after]
    if {$wire_after > $incremental_wire_growth * $wire_before} {
      puts [format "Incremental placement discarded: wire grew by more than %.0f%%" [expr {100 * ($incremental_wire_growth - 1)}]]
      restore_locations $saved
    }
  }
}
release_global_placement_blockages

# SCAN ENABLE TREE
# Built on the global placement, once the incremental placement is done, which the tree's
# buffers at their groups' centres had made diverge on the MAC partition.
if {[info exists scan_enable_tree_um]} {
  build_enable_tree $scan_enable $scan_enable_tree_um
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
}
move_off_macros
join_fences

# The fences come back after join_fences, and the other cells that the global placement
# left in them move just past the fence's nearest edge inside the core.
set core [[ord::get_db_block] getCoreArea]
foreach fence $fences {
  lassign $fence name type boxes members
  set block [ord::get_db_block]
  if {$fence_cells_fixed} {
    foreach member $members {
      [$block findInst $member] setPlacementStatus PLACED
    }
  }
  set member_names [dict create]
  foreach member $members {
    dict set member_names $member 1
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $member_names [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    foreach fence_box $boxes {
      lassign $fence_box x_low y_low x_high y_high
      if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} {
        continue
      }
      set moves {}
      if {$x_low - [$box getDX] >= [$core xMin]} {
        lappend moves [list [expr {$x - $x_low + [$box getDX]}] [expr {$x_low - [$box getDX]}] $y]
      }
      if {$x_high + [$box getDX] <= [$core xMax]} {
        lappend moves [list [expr {$x_high - $x}] $x_high $y]
      }
      if {$y_low - [$box getDY] >= [$core yMin]} {
        lappend moves [list [expr {$y - $y_low + [$box getDY]}] $x [expr {$y_low - [$box getDY]}]]
      }
      if {$y_high + [$box getDY] <= [$core yMax]} {
        lappend moves [list [expr {$y_high - $y}] $x $y_high]
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      break
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
}

# Legalization searches up to 60 um from each cell, not the default 27 um, since the cells
# moved off the top's partitions can stand that far from a free site in the channels. A cell
# that the default search places stays where it would have been.
set legal_reach {60 60}
detailed_placement -max_displacement $legal_reach

# SETUP REPAIR
# At the slow corner with the SDC's derates and uncertainty. Every cell starts in the first
# flavour, and the repair swaps the cells of failing paths to the faster ones by slack.
# Both faster flavours are freed at once, because the repair settles its choice of flavours
# when it first swaps one. The SLVT share is then brought under its cap.
estimate_parasitics -placement
puts [format "Setup before repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
unset_dont_use $flavour_patterns
set_dont_use $dont_use
repair_timing -setup -repair_tns 100 -max_utilization 90
puts [format "Setup after repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
if {[info exists reset_gated_ports]} {
  size_reset_paths $reset_port $reset_gated_ports
}

# ELECTRICAL REPAIR AGAIN
# Legalization and timing repair move and resize cells, which leaves some slews over the
# limit, so the electrical repair runs again ahead of the SLVT cap and the last legalization.
repair_design -slew_margin 10 -cap_margin 10
limit_flavour_share SL $slvt_cap
move_off_macros
join_fences

# LEGAL PLACEMENT
detailed_placement -max_displacement $legal_reach

# SETUP REPAIR ON LEGAL CELLS
# The second electrical repair puts its buffers on straight lines, and those moved off the
# macros lengthen their paths: the MAC partition went from +0.1 ps after the first setup
# repair to -93.7 ps after it (run M5), with 4,504 buffers in 1,991 nets. Setup is repaired
# once more on the legal placement, and the few cells that it resizes are legalized again.
estimate_parasitics -placement
puts [format "Setup after legalization: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup -repair_tns 100 -max_utilization 90
limit_flavour_share SL $slvt_cap
puts [format "Setup after the last repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
move_off_macros
join_fences
release_firm_cells
restore_port_ties $port_ties
detailed_placement -max_displacement $legal_reach
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 3_place
write_def $build/3_place.def
write_verilog $build/3_place.v
report_stage place [expr {[clock seconds] - $start}]

# PICTURE
set lefs [concat $tech_lef [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs [macro_lef $macro]
}
foreach partition $partitions {
  lappend lefs $flow_build/$partition/abstract/$partition.lef
}
exec klayout -zz -r flow/lib/image.py -rd def_file=$build/3_place.def \
  -rd image_file=$build/$level.place.png -rd lef_files=$lefs
