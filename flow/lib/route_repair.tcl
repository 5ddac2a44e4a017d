source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/routing.tcl
source flow/$level/route_repair.tcl
set start [clock seconds]
set ::clock_tree_built 1

# ROUTE
# Every signal and clock net is routed again on the repaired placement, along the route
# stage's global route guides (the repair's incremental global route for the nets that it
# changed), as in revision B's ECO. A route of the changed nets alone, holding the others'
# wires, left shorts against the held wires that the router does not rip up (T24: 24 markers
# after three passes at x 263 to 266 um, y 228 to 230 um).
if {$::env(ECO_STEP) eq "route"} {
  source eco/route_all.tcl
  return
}

# ROUTED PARASITICS
# The routed wires are extracted in a session of their own, since extraction reorders the
# database's wires and drops the router's patches: T24's repair, which extracted and saved in
# one session, left 21,080 M2 minimum area violations in sign-off's routing check.
# A second round starts from the first round's routed database, whose new nets the first
# round could time only on placement estimates (REPAIR_START, set by flow/lib/run.tcl).
set repair_start [expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "5_route"}]
if {$::env(ECO_STEP) eq "extract"} {
  load_stage $repair_start
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/route_repair.spef
  puts "Routed wires extracted in [expr {[clock seconds] - $start}] s"
  return
}

load_stage $repair_start {SS FF}
# A level may hold a later round to a lower slew target (repair_round_slew_targets: round, then
# target in ps); REPAIR_ROUND is set by flow/lib/run.tcl.
set repair_round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
if {[info exists repair_round_slew_targets] && [dict exists $repair_round_slew_targets $repair_round]} {
  set repair_slew_target [dict get $repair_round_slew_targets $repair_round]
}
puts "Repair round $repair_round from $repair_start, signal slew target $repair_slew_target ps"
set block [ord::get_db_block]
file delete $build/eco_rip_nets.txt $build/5_eco.def
foreach corner {SS FF} {
  read_spef -corner $corner $build/route_repair.spef
}
file delete $build/route_repair.spef

set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend clock_pins [$inst getName]/$partition_clock_pin
  }
}

proc repair_figures {label} {
  set clock_slew 0.0
  foreach pin $::clock_pins {
    set clock_slew [expr {max($clock_slew, [get_property [get_pins $pin] slew_max])}]
  }
  puts [format "Repair %s: setup %.1f ps, TNS %.1f ps, hold SS %.1f ps, hold FF %.1f ps, %d pins over the slew limit, partition clock pins %.1f ps" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min -corner SS] \
    [worst_slack -min -corner FF] [sta::max_slew_violation_count] $clock_slew]
}

repair_figures "routed"
set setup_start [worst_slack -max]

# START STATE
# Every instance but fill is recorded with its master, place and status, and the fill with
# its place, so that it can be put back where no new or moved cell stands. Plain fill of the
# top's free rows took 1.25 million cells (run T15), so the route stage's decap fill must stay.
set original [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation]]
    continue
  }
  dict set original [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set original_nets [dict create]
foreach net [$block getNets] {
  dict set original_nets [$net getName] 1
}
puts "Repair start: [dict size $original] cells, [llength $fill] fill cells"

# Pins over the slew limit at any loaded corner, from the timer's report, which must list as
# many pins as the timer counts.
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
    utl::error FLW 90 "the timer counts $counted slew violations, but none could be read from its report"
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

proc on_clock_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 0
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# SLEW BY FLAVOUR
# A driver of a pin over the limit moves to the next faster flavour, which keeps its layout
# and so its wires. Flavour swaps come before the incremental global route starts, which
# would otherwise strip the wires of every net on a swapped cell. Clock nets are left to the
# steps below.
set_max_transition $repair_slew_target [current_design]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach pin [slew_violators] {
    set cell [driver_of $pin]
    if {$cell eq "" || [on_clock_net $pin]} {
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
  if {$moved == 0} {
    break
  }
}
repair_figures "after $swapped slew flavour swaps"

# SETUP BY FLAVOUR
# The worst paths run through R cells (T23: 17 of the 23 cells from address_word[56] to
# line_data[70]), so every data path cell of an endpoint short of the margin moves one flavour
# faster in each round. The clock tree is not touched. repair_timing's own flavour move
# crashed here (signal 11 in the global router's dirty net callback on swapMaster).
for {set round 1} {$round <= 3} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $repair_setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      if {[on_clock_net [get_full_name $pin]]} {
        continue
      }
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set moved 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get {R L L SL} $tag]] 0]
    incr moved
  }
  repair_figures "after $moved setup flavour swaps (round $round)"
  if {$moved == 0} {
    break
  }
}
limit_flavour_share SL $slvt_cap

# From here every change moves or adds cells, and the global router takes their nets as
# changed.
load_routing_settings
set_routing_layers -signal M2-$max_route_layer -clock $clock_bottom_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# TIE CELLS AT THE PORTS
# Placement gave each constant one tie cell and a buffer at every port that carries it
# (restore_port_ties), so that one TIELO drove 39 buffers over 220 um (196.1 ps at
# m_axi_araddr_0__tie_buffer/A in T23's sign-off). Each such buffer is replaced by a tie cell
# of its own kind in its place, and a tie cell left without loads is removed.
set ties_added 0
set ties_removed {}
foreach buffer [$block getInsts] {
  if {![string match *_tie_buffer [$buffer getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set tie ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    continue
  }
  regsub {_tie_buffer$} [$buffer getName] {_tie_cell} name
  set cell [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
  $cell setOrient [$buffer getOrient]
  $cell setLocation {*}[$buffer getLocation]
  $cell setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  [$cell findITerm [[$tie getMTerm] getName]] connect $output
  odb::dbInst_destroy $buffer
  incr ties_added
  if {[$tie getInst] ni $ties_removed} {
    lappend ties_removed [$tie getInst]
  }
}
set removed_names {}
foreach tie $ties_removed {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend removed_names [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Tie cells: $ties_added placed at their ports in place of buffers, [llength $removed_names] removed ($removed_names)"

# PARTITION CLOCK PINS
# The balance's delay chains end on the partitions' clock pins, and u_mac/clk_core switched in
# 100.7 ps at SS in T23's sign-off, behind a BUFx4. Each such driver is stepped up through the
# stronger buffers of its flavour until the pin's slew is within the target.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach pin_name $clock_pins {
  set pin [get_pins $pin_name]
  set cell [driver_of $pin_name]
  if {$cell eq ""} {
    continue
  }
  set before [get_property $cell ref_name]
  set slew_before [get_property $pin slew_max]
  set arrival_before [get_property $pin arrival_max_rise]
  if {$slew_before <= $repair_clock_pin_slew_target || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $before -> size tag]} {
    continue
  }
  foreach larger [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
    replace_cell $cell [lindex [get_lib_cells */${larger}_ASAP7_75t_$tag] 0]
    if {[get_property $pin slew_max] <= $repair_clock_pin_slew_target} {
      break
    }
  }
  set arrival_resized [get_property $pin arrival_max_rise]

  # The stronger driver brings the partition's clock earlier, which T23's boundary paths were
  # not built for (m_axi_rvalid into u_mac had -43.1 ps of setup). The pin's own delay chain,
  # the buffers up to the first net with another load, steps to slower flavours, driver first,
  # until the arrival is back within 2 ps or the chain has no slower flavour left.
  set chain {}
  set link $cell
  for {set depth 0} {$depth < 16} {incr depth} {
    lappend chain [get_full_name $link]
    set input [get_pins -of_objects $link -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set loads [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]
    set link [driver_of [get_full_name $input]]
    if {[llength $loads] != 1 || $link eq "" || ![string match BUF* [get_property $link ref_name]]} {
      break
    }
  }
  set slowed 0
  foreach name $chain {
    set link [get_cells $name]
    while {[get_property $pin arrival_max_rise] < $arrival_before - 2.0} {
      set master [get_property $link ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base tag]} {
        break
      }
      replace_cell $link [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get {SL L L R} $tag]] 0]
      if {[get_property $pin slew_max] > $repair_clock_pin_slew_target || [get_property $pin arrival_max_rise] > $arrival_before + 2.0} {
        replace_cell $link [lindex [get_lib_cells */$master] 0]
        break
      }
      incr slowed
    }
  }
  puts [format "Partition clock pin %s: %s %s to %s, slew %.1f ps to %.1f ps, arrival %.1f ps, %.1f ps after the new driver, %.1f ps after %d slower flavours on its chain of %d buffers" \
    $pin_name [get_full_name $cell] $before [get_property $cell ref_name] $slew_before [get_property $pin slew_max] \
    $arrival_before $arrival_resized [get_property $pin arrival_max_rise] $slowed [llength $chain]]
}

# SLEW BY SIZE
# A buffer that still drives a pin over the limit is stepped up through the stronger buffers of
# its flavour until the pin is within the target, or else kept as it was. T23's were the
# transmit bus's output stage buffers (BUFx4f, 64 um to the output buffers at the east edge)
# and repeaters on 86 um wires.
set sized 0
foreach pin_name [slew_violators] {
  set cell [driver_of $pin_name]
  if {$cell eq "" || [on_clock_net $pin_name]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size tag] || [lsearch $buffer_sizes $size] < 0} {
    continue
  }
  set pin [get_pins $pin_name]
  set setup [worst_slack -max]
  set best $master
  set best_slew [get_property $pin slew_max]
  foreach larger [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
    replace_cell $cell [lindex [get_lib_cells */${larger}_ASAP7_75t_$tag] 0]
    # A larger buffer loads its own driver more, so a step that costs the worst setup path
    # does not count.
    if {[worst_slack -max] >= $setup - 0.5 && [get_property $pin slew_max] < $best_slew - 2.0} {
      set best ${larger}_ASAP7_75t_$tag
      set best_slew [get_property $pin slew_max]
    }
    if {$best_slew <= $repair_slew_target} {
      break
    }
  }
  # Where no size reaches the target, the size with the lowest slew stays: a wire across a
  # partition has no place for a repeater (T25: 130 um over u_mac to wire38004).
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  if {$best ne $master} {
    incr sized
  }
}
repair_figures "after $sized buffers sized up for slew"

# SLEW BY BUFFERS
# A signal net still over the limit gets a BUFx6f of L at its driver where the driver itself
# is slow and has several loads, else half way from its driver to its slow loads, as in
# revision B's ECO. A buffer at the driver costs some 20 ps, so its net needs 40 ps of setup
# slack; half way along a long wire it costs a few ps, so 10 ps will do. A place over a macro
# or partition is left: the legalizer took T24a's first such buffer 130 um away from it.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set repeater [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set repeated 0
set nets_seen [dict create]
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [on_clock_net $pin_name]} {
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
  set load_count [llength [get_pins -of_objects $net -filter "direction == input"]]
  set driver_slow [expr {[get_property $driver slew_max] > $repair_slew_target && $load_count > 1}]
  set slack [get_property $driver slack_max]
  if {$slack < ($driver_slow ? 40.0 : 10.0)} {
    puts [format "Slew left at %s: %.1f ps of setup slack at its driver" $pin_name $slack]
    continue
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {$driver_slow || [get_full_name $load] eq $pin_name || [get_property $load slew_max] > $repair_slew_target} {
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
  # The repeater stands half way from the driver to its loads, or, where that place is over a
  # macro or partition, at the nearest fraction of the way that is clear of them (T26's second
  # round found the middle of three wires of 86 to 130 um over one).
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  set fractions [expr {$driver_slow ? {0.0} : {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9}}]
  set place {}
  foreach fraction $fractions {
    set point_x [expr {round($driver_x + $fraction * ($load_x - $driver_x))}]
    set point_y [expr {round($driver_y + $fraction * ($load_y - $driver_y))}]
    set over_block 0
    foreach box $blocks {
      if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
        set over_block 1
        break
      }
    }
    if {!$over_block} {
      set place [list [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y]]
      break
    }
  }
  if {$place eq ""} {
    puts [format "Slew left at %s: every place for its repeater between the driver and its loads is over a macro" $pin_name]
    continue
  }
  lassign $place x y
  insert_buffer -buffer_cell $repeater -load_pins $loads -location [list $x $y] \
    -buffer_name repair_slew -net_name repair_slew_net
  incr repeated
}
repair_figures "after ties, clock pin drivers and $repeated repeaters"

# HOLD
# Both corners are loaded, so the repair sees hold at SS and FF at once. The misses are scan
# inputs of the late line_kind and line_data registers and the MAC partition's wd_in pins.
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
  -max_buffer_percent $repair_hold_buffer_percent -max_utilization 90
repair_figures "after hold repair"

# SLEW AFTER HOLD
# The hold buffers load their drivers, and on routed wires T24a's repair found the
# registers that drive them at up to 121 ps (the estimates had them under 95 ps). Their drivers
# move to a faster flavour where a pin is over 90 ps, or over the round's target where that is
# lower; the repair's new nets are still timed on estimates here.
set_max_transition [expr {min(90, $repair_slew_target)}] [current_design]
set swapped 0
foreach pin [slew_violators] {
  set cell [driver_of $pin]
  if {$cell eq "" || [on_clock_net $pin]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} {
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get {R L L SL} $tag]] 0]
  incr swapped
}
set_max_transition $repair_slew_target [current_design]
repair_figures "after $swapped flavour swaps at the hold buffers' drivers"

# HOLD LEFTOVERS AND PARTITION PINS
# repair_timing -hold can leave a few endpoints (RSZ-0064), and the partitions' input pins keep
# a margin of their own. Each pin endpoint still short gets one more BUFx2 of R at its pin where
# its setup has 30 ps to spare, at most six passes.
set partition_inputs {}
foreach pin_name $clock_pins {
  set partition [get_cells -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    if {![on_clock_net [get_full_name $pin]]} {
      lappend partition_inputs $pin
    }
  }
}
set hold_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set hold_added 0
for {set pass 1} {$pass <= 6} {incr pass} {
  # Path objects do not outlive the next search, so names and slacks are read out at once.
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $repair_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach path [find_timing_paths -path_delay min -to $partition_inputs -slack_max $repair_partition_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set changed 0
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 30.0} {
      continue
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_route -net_name hold_route_net
    incr hold_added
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  puts [format "Hold left at %s: %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach path [find_timing_paths -path_delay min -to $partition_inputs -slack_max $repair_partition_hold_margin -group_path_count 50 -endpoint_path_count 1] {
  puts [format "Partition pin hold left at %s: %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
repair_figures "after $hold_added more hold buffers"
report_check_types -max_slew -violators -digits 1 > $reports/route_repair_slew.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_repair_hold.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/route_repair_setup.txt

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
    if {[[[ord::get_db] findMaster $master_name] getWidth] != [$master getWidth]} {
      # A resized cell that the floorplan fixed (FIRM, the transmit bus's stages) must be
      # free to move off its neighbours.
      $inst setPlacementStatus PLACED
      continue
    }
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set added {}
set moved {}
set changed_footprint {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $original $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $original $name] master_name location
  if {[$inst getLocation] ne $location} {
    lappend moved $inst
  } elseif {[[[ord::get_db] findMaster $master_name] getWidth] != [[$inst getMaster] getWidth]} {
    lappend changed_footprint $inst
  }
}
puts "Repair cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed_names] tie cells and $ties_added buffers removed"

# FILL PUT BACK
# The recorded fill returns wherever no new, moved or resized cell now stands, by row and
# 5 um bins.
set bin [ord::microns_to_dbu 5.0]
set taken [dict create]
foreach inst [concat $added $moved $changed_footprint] {
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    dict lappend taken "[$box yMin] $column" [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach entry $fill {
  lassign $entry name master_name orient x y
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  for {set column [expr {$x / $bin}]} {$free && $column <= $right / $bin} {incr column} {
    if {![dict exists $taken "$y $column"]} {
      continue
    }
    foreach span [dict get $taken "$y $column"] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $right > $left_edge} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "Fill put back: $restored of [llength $fill] cells"
check_placement -verbose

# INCREMENTAL ROUTE
# Every net on a new, moved or resized cell loses its wires and is routed again.
set rerouted [dict create]
foreach inst [concat $added $moved $changed_footprint] {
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
puts "Repair nets to route: [dict size $rerouted]"
global_route -end_incremental
save_stage 5_eco_placed

# CHANGE LIST
set handle [open $build/route_repair_cells_$repair_start.txt w]
foreach kind {added resized moved} {
  foreach inst [set $kind] {
    puts $handle [list $kind [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach name $removed_names {
  puts $handle [list removed $name]
}
close $handle
puts "Repair done in [expr {[clock seconds] - $start}] s"
