source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl
set start [clock seconds]

proc sdc_file {mode} {
  global level
  return eco/constraints/$level.$mode.sdc
}

# REVISION A
# The routed database as revision A's GDS was streamed from it, timed with the parasitics
# that sign-off extracted from it.
set reva_database $::env(REVA_BUILD)/$level/final.odb
set reva_parasitics $::env(REVA_SIGNOFF)/parasitics
set ::clock_tree_built 1
read_views {SS FF}
read_db $reva_database
set block [ord::get_db_block]
apply_constraints
set_parasitic_estimates
set_dont_use $::dont_use
foreach corner {SS FF} {
  read_spef -corner $corner $reva_parasitics/$corner.spef
}
puts "ECO start: $reva_database"

# ECO LIMITS
# The changed nets are timed on estimates until they are routed, so the ECO aims 4 ps inside
# the 75 ps limit and 3 ps beyond the 10 ps hold uncertainty. With both corners in one
# session, the ports' mean clock arrival mixes them: the lane's worst hold path read 1.6 ps
# better here than in sign-off's session of one corner (run L16).
set slew_target 71
set hold_margin 3

# LATER ROUNDS
# A later round (ECO_ROUND over 1, eco/revb.sh) starts from an ECO layout and its sign-off
# parasitics, which this session times exactly as sign-off does (76.35 ps at LB11's one open
# pin in both). What moves a pin over the limit between rounds is the route: every net is
# routed again when a cell is added, and in LB11 a BUFx2's net that the round did not touch
# went from 56.7 to 74.2 ps. A later round therefore adds cells only where it must: flavour
# swaps keep every wire, a repeater goes only on a net still over the limit after them, and
# hold is repaired by flavours first, with a buffer only where no flavour will do.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set repeater_target [expr {$eco_round > 1 ? 74.5 : $slew_target}]
puts "ECO round $eco_round: repeaters over $repeater_target ps"

proc eco_figures {label} {
  puts [format "ECO %s: setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps, %d pins over the slew limit" \
    $label [worst_slack -max] [worst_slack -min -corner SS] [worst_slack -min -corner FF] \
    [sta::max_slew_violation_count]]
}

eco_figures "revision A"
set wns_start [worst_slack -max]

# START STATE
# Fill is taken out and put back by the finish stage; every other instance is recorded with
# its master, place and status.
set original [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set original_nets [dict create]
foreach net [$block getNets] {
  dict set original_nets [$net getName] 1
}
remove_fillers

# SLEW BY FLAVOUR
# A driver of a pin over the limit moves to the next faster flavour (R to L, L to SL), which
# keeps its layout, so its wires stand. These swaps come before the incremental global route
# starts, which would otherwise take their nets as changed and strip their wires (2,036 nets
# in the lane, against 138 on new cells). Clock nets belong to the frozen tree.
set_max_transition $slew_target [current_design]
set_max_transition $slew_target -clock_path [all_clocks]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  set counted [sta::max_slew_violation_count]
  if {$counted > 0 && [llength $pins] == 0} {
    utl::error FLW 80 "the timer counts $counted slew violations, but none could be read from its report"
  }
  return $pins
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return [get_cells -of_objects $pin]
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

proc is_clock_pin {pin_name} {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

set swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set moved 0
  foreach pin [slew_violators] {
    set cell [driver_of $pin]
    if {$cell eq "" || [is_clock_pin $pin]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get {R L L SL} $tag]] 0]
    incr moved
  }
  incr swapped $moved
  puts "ECO flavour round $round: $moved drivers swapped"
  if {$moved == 0} {
    break
  }
}
eco_figures "after $swapped flavour swaps"

# HOLD PATH HELPERS
# Used by a later round's flavours before the incremental global route and by the hold
# leftovers below.
set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
set buffer_cost 20.0
set setup_floor [expr {min($wns_start, 0.0) + 3.0}]

proc hold_endpoints {margin} {
  # Path objects do not survive a timing update, so names and slacks are read out first.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $endpoints
}

proc hold_path_cells {pin} {
  set cells {}
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output" && [get_cells -quiet -of_objects $point_pin] ne ""} {
      lappend cells [get_full_name [get_cells -of_objects $point_pin]]
    }
  }
  return $cells
}

# Moves a cell one flavour in the given direction and keeps the change if setup and slew stay
# within their limits. Returns 1 if the cell moved.
proc try_flavour {cell_name direction} {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  set steps [dict get {slower {SL L L R} faster {R L L SL}} $direction]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base tag] || ![dict exists $steps $tag]} {
    return 0
  }
  set slews [sta::max_slew_violation_count]
  set setup [worst_slack -max]
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get $steps $tag]] 0]
  if {[worst_slack -max] < min($setup, $::setup_floor) || [sta::max_slew_violation_count] > $slews} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  return 1
}


# HOLD BY FLAVOURS FIRST (later rounds)
# A later round moves cells on its hold paths one flavour slower before the incremental global
# route starts, since the global router strips the wires of every net on a cell changed after
# that (14 nets in the first try of this order, which a round then routes again in full).
if {$eco_round > 1} {
  set early_slowed 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    foreach endpoint [hold_endpoints $hold_margin] {
      lassign $endpoint name slack
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach cell_name [hold_path_cells $pin] {
        if {[try_flavour $cell_name slower]} {
          incr early_slowed
          incr changed
          break
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  eco_figures "after $early_slowed slower flavours at hold endpoints"
}

global_route -start_incremental

# SLEW BY BUFFERS
# New nets are timed without wires (EST-0027) and the others by revision A's extraction, so
# repair_design cannot judge the nets that it makes: its BUFx2 repeaters left 102 ps behind
# 11 fF of wire in the lane. Each net still over the limit gets a BUFx6f of L instead: at its
# driver where the driver itself is slow, else half way from its driver to the slow loads.
set repeater [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]

# Pins that sign-off's timer read over 75 ps on the starting layout get a repeater too, since
# this session can read them lower: net26789's two loads read under 71 ps here and 80.3 and
# 82.3 ps in sign-off (LB9, as in LB3).
set signoff_pins [dict create]
foreach report [glob -nocomplain $reva_parasitics/../timing/*/SS/max_slew.rpt] {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]
        && $slew > 0.075} {
      dict set signoff_pins $pin 1
    }
  }
  close $handle
}
puts "ECO: [dict size $signoff_pins] pins over 75 ps in the starting layout's sign-off"
set repeated 0
set nets_seen [dict create]
set_max_transition $repeater_target [current_design]
set repeat_pins [slew_violators]
set_max_transition $slew_target [current_design]
if {$eco_round > 1} {
  # Sign-off's pins count only while this session, which times them as sign-off does, still
  # reads them over the limit after the swaps.
  set signoff_pins [dict filter $signoff_pins script {pin value} {expr {$pin in $repeat_pins}}]
}
foreach pin_name [lsort -unique [concat $repeat_pins [dict keys $signoff_pins]]] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [is_clock_pin $pin_name]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $nets_seen $net_name]} {
    continue
  }
  dict set nets_seen $net_name 1
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set driver_slow [expr {[get_property $driver slew_max] > $slew_target}]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {$driver_slow || [get_full_name $load] eq $pin_name || [get_property $load slew_max] > $slew_target
        || [dict exists $signoff_pins [get_full_name $load]]} {
      lappend loads $load
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  if {$driver_slow} {
    set x [ord::dbu_to_microns $driver_x]
    set y [ord::dbu_to_microns $driver_y]
  } else {
    set x [ord::dbu_to_microns [expr {round(($driver_x + $sum_x / [llength $loads]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $sum_y / [llength $loads]) / 2)}]]
  }
  insert_buffer -buffer_cell $repeater -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  incr repeated
}
eco_figures "after $repeated repeaters"

# HOLD
# The SDC's 10 ps hold uncertainty applies; setup keeps 3 ps.
if {$eco_round == 1} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 3 -max_utilization 90
  eco_figures "after hold repair"
}

# HOLD LEFTOVERS
# repair_timing -hold leaves a few endpoints (RSZ-0064). In the lane they are the key
# registers behind line_data, whose clock arrives 46 ps after the ports' mean at FF, with
# 22 to 28 ps of setup: a BUFx2 of R adds 13.7 ps at FF for 24.7 ps at SS, one of SL 10.2 ps
# for 16.2 ps. Each such endpoint gets, in this order and while its hold is short:
# - one cell of its hold path a flavour slower (SL to L, L to R);
# - a BUFx2 of SL at its pin, if its setup has room;
# - a BUFx2 of SL with the cells ahead of it one flavour faster, each kept while the hold
#   holds, until setup is back over the floor.
# A change that takes setup below the floor or adds a slew violation is undone.
set slowed 0
set buffered 0
set hastened 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set endpoints [hold_endpoints $hold_margin]
  if {[llength $endpoints] == 0} {
    break
  }
  set changed 0
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts [format "ECO hold: port %s left at %.1f ps" $name $slack]
      continue
    }
    set path_cells [hold_path_cells $pin]
    set done 0
    foreach cell_name $path_cells {
      if {[try_flavour $cell_name slower]} {
        incr slowed
        set done 1
        break
      }
    }
    set setup [get_property $pin slack_max]
    if {!$done && $setup >= $buffer_cost / 2 + $setup_floor} {
      set buffer [insert_buffer -buffer_cell $fast_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net]
      set faster {}
      foreach cell_name $path_cells {
        if {[get_property $pin slack_max] >= $setup_floor} {
          break
        }
        set master [get_property [get_cells $cell_name] ref_name]
        if {[try_flavour $cell_name faster]} {
          if {[get_property $pin slack_min] < $hold_margin} {
            replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$master] 0]
          } else {
            lappend faster [list $cell_name $master]
          }
        }
      }
      if {[get_property $pin slack_max] < $setup_floor} {
        foreach entry $faster {
          lassign $entry cell_name master
          replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$master] 0]
        }
        remove_buffers $buffer
      } else {
        incr buffered
        incr hastened [llength $faster]
        set done 1
      }
    }
    if {$done} {
      incr changed
    } else {
      puts [format "ECO hold: %s left at %.1f ps, setup %.1f ps" $name $slack $setup]
    }
  }
  if {$changed == 0} {
    break
  }
}
eco_figures "after $slowed slower flavours, $buffered buffers and $hastened faster flavours at hold endpoints"
report_check_types -max_slew -violators -digits 1 > $reports/eco_slew.txt

# NEW CELLS
# The ECO's cells and nets are named eco_*, so that the frozen comparison can tell them.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    if {![string match eco_* $name]} {
      $inst rename eco_$name
    }
    lappend added $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $original_nets [$net getName]] && ![string match eco_* [$net getName]]} {
    $net rename eco_[$net getName]
  }
}

# LEGALIZATION
# Every cell that kept its footprint is LOCKED, so that only new and resized cells move.
set resized {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    continue
  }
  lassign [dict get $original $name] master_name location status
  set master [$inst getMaster]
  if {$master_name ne [$master getName]} {
    lappend resized $inst
    set before [[ord::get_db] findMaster $master_name]
    if {[$before getWidth] != [$master getWidth]} {
      continue
    }
  }
  if {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [$inst getLocation] ne [lindex [dict get $original $name] 1]} {
    lappend moved $inst
  }
}
puts "ECO cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved"

# INCREMENTAL ROUTE
# Every net on a new or moved cell loses its wires and is routed again.
set rerouted [dict create]
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets to route: [dict size $rerouted]"
global_route -end_incremental

# The route is eco/route_all.tcl's, in a session of its own.
save_stage 5_eco_placed

# CHANGE LIST
set handle [open $build/eco_cells.txt w]
foreach kind {added resized moved} {
  foreach inst [set $kind] {
    puts $handle [list $kind [$inst getName] [[$inst getMaster] getName]]
  }
}
close $handle
puts "ECO repair done in [expr {[clock seconds] - $start}] s"
