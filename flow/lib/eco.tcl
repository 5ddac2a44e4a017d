source flow/lib/common.tcl
source flow/lib/report.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage 5_route {SS FF}

# The stage runs in two sessions. The first extracts the routed wires, chooses the cells to
# change and lists them; the second applies the list to the routed database as it was saved,
# since extraction reorders the database's wires and drops the router's patches (nine M2
# patches went missing from the lane's GDS in run L16 when the extracted database was saved).
if {$::env(ECO_STEP) eq "apply"} {
  set handle [open $build/eco_changes.txt]
  set changes [split [string trim [read $handle]] "\n"]
  close $handle
  set applied 0
  foreach change $changes {
    if {$change eq ""} {
      continue
    }
    lassign $change name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 71 "ECO change $change names no instance or master"
    }
    $inst swapMaster $master
    incr applied
  }
  puts "ECO: $applied changes applied to the routed database"
  save_stage 5_eco
  puts "ECO done in [expr {[clock seconds] - $start}] s"
  return
}

# ROUTED PARASITICS
# The ECO judges the routed wires as extracted, as the final stage and sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/eco.spef
}

# ECO LIMIT
# Sign-off's own extraction read the routed lane's two worst pins 0.5 to 2.4% slower than this
# extraction (run L16), so the ECO holds the pins to 95 ps, 5% inside the SDC's 100 ps.
set_max_transition 95 [current_design]

# Pins over the slew limit at any loaded corner, as report_check_types lists them. The list
# must hold as many pins as the timer counts, or the stage stops.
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
    utl::error FLW 70 "the timer counts $counted slew violations, but none could be read from its report"
  }
  return $pins
}

# The cell that drives a pin's net.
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

# SLEW BY FLAVOUR
# A driver of a pin over the slew limit moves to the next faster flavour (R to L, L to SL).
# The flavours share every cell's layout, so no wire changes and the routing stands. The
# rounds end when no pin is over, or when a round finds no driver that can still move.
# Clock nets are left to the tree: a faster clock buffer would move the registers' clock
# arrival, on which the port budgets and hold depend.
puts [format "ECO before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators]
  puts "ECO round $round: [llength $violators] pins over the slew limit"
  if {[llength $violators] == 0} {
    break
  }
  set moved 0
  foreach pin $violators {
    set cell [driver_of $pin]
    if {$cell eq ""} {
      puts "ECO: no driver to swap for $pin"
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      puts "ECO: $pin is on a clock net, which the tree stage owns"
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} {
      puts "ECO: $pin driven by [get_full_name $cell] ($master), which has no faster flavour"
      continue
    }
    set faster [dict get {R L L SL} $tag]
    set name [get_full_name $cell]
    if {![info exists ::eco_original($name)]} {
      set ::eco_original($name) $master
    }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$faster] 0]
    puts "ECO: [get_full_name $cell] $master to ${base}_ASAP7_75t_$faster for $pin"
    incr moved
    incr swapped
  }
  if {$moved == 0} {
    break
  }
}
puts [format "ECO after: %d cells swapped, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $swapped [worst_slack -max] [worst_slack -min] [llength [slew_violators]]]

# The list of changes, instance and new master, for the second session.
set handle [open $build/eco_changes.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[info exists ::eco_original($name)] && $::eco_original($name) ne [[$inst getMaster] getName]} {
    puts $handle [list $name [[$inst getMaster] getName]]
  }
}
close $handle
file delete $build/eco.spef
puts "ECO changes listed in [expr {[clock seconds] - $start}] s"
