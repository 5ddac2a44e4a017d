# OUTLINE
# Two rows of partitions, lanes at the ends and u_mac or the distributor between them,
# with channels between neighbours, a middle channel between the rows and the south strip
# under them. The row height is derived so that the die is twice as wide as tall, and the
# south strip takes the height that is left.
set lanes [instances_of crypto_lane]
set mac [lindex [instances_of mac_partition] 0]
lassign [master_size crypto_lane] lane_width lane_height
lassign [master_size mac_partition] mac_width mac_height
set row_height [dict get $outline row_height]
if {abs($lane_height - $row_height) > 0.001 || abs($mac_height - $row_height) > 0.001} {
  utl::error FLW 41 "partition views are $lane_height and $mac_height um tall, the outline needs $row_height"
}

set middle_width [expr {max($mac_width, [dict get $outline distributor_width])}]
set die_width [expr {2 * $lane_width + $middle_width + 2 * $channel}]
set die_height [round_up [expr {$die_width / 2}] 0.27]
set strip [expr {$die_height - 2 * $row_height - $channel}]
if {$strip < $channel} {
  utl::error FLW 40 "south strip of $strip um is too low for the transmit bus"
}
set margin 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Top outline %.3f x %.3f um, rows %.3f um, south strip %.3f um" $die_width $die_height $row_height $strip]

# PARTITIONS
# The lane is hardened once: copies east of the distributor are mirrored so that their
# inner edge faces it. Rows are aligned to the standard cell rows of the top.
set north_row [round_down [expr {$die_height - $row_height}] 0.27]
set south_row [expr {$north_row - $channel - $row_height}]
set middle_channel [expr {$south_row + $row_height}]
set east_lane [expr {$die_width - $lane_width}]
set mac_x [expr {$lane_width + $channel + ($middle_width - $mac_width) / 2}]
place_macro_at [lindex $lanes 0] 0 $north_row R0
place_macro_at [lindex $lanes 1] $east_lane $north_row MY
place_macro_at [lindex $lanes 2] 0 $south_row R0
place_macro_at [lindex $lanes 3] $east_lane $south_row MY
place_macro_at $mac $mac_x $south_row R0

# The track shift moves a partition up and right by under one pitch, which took the lanes at
# the east and north edges 18 nm past the die (run T15, macros). Such a lane steps back by
# one pitch, which keeps its pins on the tracks.
set die [[ord::get_db_block] getDieArea]
foreach inst [concat $lanes [list $mac]] {
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 0.048]
  set x [$inst getLocation]
  lassign $x x y
  if {[$box xMax] > [$die xMax]} {
    set x [expr {$x - $step}]
  }
  if {[$box yMax] > [$die yMax]} {
    set y [expr {$y - $step}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box xMin] < 0 || [$box yMin] < 0} {
    utl::error FLW 42 "[$inst getName] lies outside the die"
  }
  puts [format "Partition %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CORE RESET SYNCHRONIZER
# Its two flops stand in the south strip at the foot of the column west of u_mac, so that
# its input, its clock and its branches to the north row pass up the column, and u_mac's
# branch runs 110 um along the strip to the rst_n pin, which gates the AXI handshakes within
# the cycle. Under that pin (run T14) its three nets to the north row crossed u_mac, where
# the global router has no track, and its rip-up iterations did not converge.
set reset_x [expr {$lane_width + 1.0}]
set reset_y [expr {$south_row - 4.0}]
set x $reset_x
foreach flop [synchronizer_flops {rst_core_n}] {
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[ord::microns_to_dbu $reset_y] >= [$row_box yMin] && [ord::microns_to_dbu $reset_y] < [$row_box yMax]} {
      set site [[$row getSite] getWidth]
      set column [expr {([ord::microns_to_dbu $x] - [$row_box xMin]) / $site}]
      $flop setOrient [$row getOrient]
      $flop setLocation [expr {[$row_box xMin] + $column * $site}] [$row_box yMin]
      $flop setPlacementStatus FIRM
      break
    }
  }
  puts [format "Reset synchronizer %s at %.3f %.3f" [$flop getName] {*}[lmap value [$flop getLocation] {ord::dbu_to_microns $value}]]
  set x [expr {$x + 2.0}]
}

# The inverter that turns the second stage's QN into rst_n stands beside it, fixed, with
# room for repair to size both up. Left to the placer, it sat among its many loads in the
# distributor, and u_mac's branch went there and back (880 ps before repair).
set last_stage [lindex [synchronizer_flops {rst_core_n}] end]
lassign [$last_stage getLocation] stage_x stage_y
foreach iterm [[[$last_stage findITerm QN] getNet] getITerms] {
  set load [$iterm getInst]
  if {$load ne $last_stage && [string match INV* [[$load getMaster] getName]]} {
    $load setOrient [$last_stage getOrient]
    $load setLocation [expr {$stage_x + [[$last_stage getMaster] getWidth] + [ord::microns_to_dbu 1.512]}] $stage_y
    $load setPlacementStatus FIRM
    puts "Reset inverter [$load getName] beside the synchronizer"
  }
}

# CORE RESET STAGES
# The stage of each partition and the inverter on its output stand fixed outside the
# partition, beside its rst_n pin, so that the stage meets the partition's 250 ps input budget
# and only the wire from the synchronizer crosses the die, with a whole cycle. The top's own
# stage is left to the placer among the logic that it resets.
proc place_in_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[ord::microns_to_dbu $y] >= [$row_box yMin] && [ord::microns_to_dbu $y] < [$row_box yMax]} {
      set site [[$row getSite] getWidth]
      set column [expr {([ord::microns_to_dbu $x] - [$row_box xMin]) / $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$row_box xMin] + $column * $site}] [$row_box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 43 "no row at y = $y um for [$inst getName]"
}

# A stage stands clear of the rows that the taps cut beside a macro (2.16 um) and under it
# (3.0 um), since the power stage cuts the rows with the fixed cells lifted: at 1.5 um beside
# a lane, the stage had kept its row whole, and that row ran on under the lane with its end
# cap inside it (DPL-0033 in placement T21).
set stage_clearance 3.6
foreach partition [concat $lanes [list $mac]] {
  set pin [$partition findITerm rst_n]
  set inverter ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
    utl::error FLW 44 "rst_n of [$partition getName] is not driven by its reset stage's inverter"
  }
  set stage [[[$inverter findITerm A] getNet] getITerms]
  set flop ""
  foreach iterm $stage {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  set pin_box [$pin getBBox]
  set box [$partition getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set flop_width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
  set inverter_width [ord::dbu_to_microns [[$inverter getMaster] getWidth]]
  set cells_width [expr {$flop_width + $inverter_width + 1.0}]
  if {[$pin_box yMin] <= [$box yMin]} {
    set x [expr {$pin_x - $cells_width / 2}]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - $stage_clearance}]
  } elseif {[$pin_box xMax] >= [$box xMax]} {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $stage_clearance}]
    set y $pin_y
  } else {
    set x [expr {[ord::dbu_to_microns [$box xMin]] - $stage_clearance - $cells_width}]
    set y $pin_y
  }
  place_in_row $flop $x $y
  place_in_row $inverter [expr {$x + $flop_width + 1.0}] $y
  puts [format "Reset stage %s at %.3f %.3f for %s" [$flop getName] $x $y [$partition getName]]
}

# STAGING SRAMS
# Back to back on the north edge of the distributor area, pins facing out to the
# distributor logic on either side. The SRAM of the low half of the line stands west, on
# the side of in_data's low bits: the other way round, every data bit crossed the pair, and
# the first global-route pass was 8,500 gcell edges short over it (run T13).
proc staging_order {a b} {
  return [expr {[string match *staging_low* [$b getName]] - [string match *staging_low* [$a getName]]}]
}
lassign [master_size fakeram7_64x256] staging_width staging_height
set staging [lsort -command staging_order [instances_of fakeram7_64x256]]
set x [round_down [expr {$die_width / 2 - $staging_width}] 0.054]
set y [round_down [expr {$die_height - $margin - $staging_height}] 0.27]
foreach sram $staging orientation {R0 MY} {
  place_macro_at $sram $x $y $orientation 2.0
  set x [expr {$x + $staging_width}]
}

# TRANSMIT BUS
# The bus is split between the middle channel and the south strip in proportion to their
# heights, and every bit keeps to its part from the west pin to the east pin, so no bit
# crosses u_mac between its stages. Stage 1 of each part stands against the west lanes'
# inner edge and stage 2 against the east lanes', each flop on the row of its order among
# the pins, and the repeaters between them take the span under u_mac and the distributor.
# The flops and the inverters on their outputs are placed here and fixed, because a fence as
# small as a channel defeats the placer: it counts the blocked rows of the whole core against
# each fence.
set channel_share [expr {$channel / ($channel + $strip)}]
set transmit_in [ports_matching {pt_in_*}]
set transmit_out [ports_matching {pt_out_*}]
set channel_bits [expr {int(round([llength $transmit_in] * $channel_share))}]

# The taps cut the rows within 3 um of a macro and stand every 24.948 um (tapcell -distance
# 25) from the core's west edge, so the flops keep to the rows that remain and off the taps'
# columns.
set row_cut 3.24
set tap_pitch 24.948
lassign [master_size TAPCELL_ASAP7_75t_$primary] tap_width
set spans [dict create \
  channel [list [expr {$middle_channel + $row_cut}] [expr {$middle_channel + $channel - $row_cut}]] \
  strip [list $margin [expr {$south_row - $row_cut}]]]

proc tap_overlap {x width} {
  global margin tap_pitch tap_width
  set column [expr {floor(($x - $margin) / $tap_pitch)}]
  set tap_low [expr {$margin + $column * $tap_pitch}]
  return [expr {$x < $tap_low + $tap_width + 0.054 || $x + $width > $tap_low + $tap_pitch - 0.054}]
}

# Sites for count flops of the given width in the rows of a span, at most pitch apart along
# each row, from x_start toward the west (-1) or the east (1).
proc stage_sites {count width pitch span x_start direction} {
  lassign $span y_low y_high
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] >= $y_low && [ord::dbu_to_microns [$box yMax]] <= $y_high} {
      lappend rows [list [ord::dbu_to_microns [$box yMin]] [$row getOrient]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set per_row [expr {int(ceil(double($count) / [llength $rows]))}]
  set sites {}
  foreach row $rows {
    lassign $row y orientation
    set x $x_start
    set placed 0
    while {$placed < $per_row} {
      set low [expr {$direction < 0 ? $x - $width : $x}]
      if {[tap_overlap $low $width]} {
        set x [expr {$x + $direction * 0.054}]
        continue
      }
      lappend sites [list [round_down $low 0.054] $y $orientation]
      set x [expr {$x + $direction * $pitch}]
      incr placed
    }
  }
  return $sites
}

# Stage flops of each part in the order of their pins, the valid bit last.
set block [ord::get_db_block]
foreach stage {first second} {
  set flops($stage,channel) {}
  set flops($stage,strip) {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern [set transmit_$stage] {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set bit [llength $transmit_in]
    regexp {_data\\?\[(\d+)\\?\]} [$inst getName] -> bit
    set part [expr {$bit < $channel_bits ? "channel" : "strip"}]
    lappend flops($stage,$part) [list $bit $inst]
  }
}
set east_low [expr {$die_width - $lane_width}]
foreach stage {first second} x_start [list [expr {$lane_width - 0.5}] [expr {$east_low + 0.5}]] direction {-1 1} {
  foreach part {channel strip} {
    set members [lsort -integer -index 0 $flops($stage,$part)]
    lassign [master_size [[[lindex $members 0 1] getMaster] getName]] width
    set sites [stage_sites [llength $members] $width [expr {2 * $width}] [dict get $spans $part] $x_start $direction]
    foreach member $members site $sites {
      if {$member eq ""} {
        break
      }
      lassign $site x y orientation
      set inst [lindex $member 1]
      $inst setOrient $orientation
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM

      # The output inverter stands in the gap beside its flop, clear of the taps' columns and
      # 0.4 um from either flop, which repair may resize, and is of a size that drives the wire
      # to the first repeater.
      set gap [expr {($direction < 0 ? $x - $width : $x + $width) + 0.4}]
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![string match INV* [[$load getMaster] getName]]} {
          continue
        }
        $load swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_$primary]
        lassign [master_size [[$load getMaster] getName]] load_width
        set load_x $gap
        while {[tap_overlap $load_x $load_width] && $load_x + $load_width < $gap + $width - 0.8} {
          set load_x [expr {$load_x + 0.054}]
        }
        $load setOrient $orientation
        $load setLocation [ord::microns_to_dbu [round_down $load_x 0.054]] [ord::microns_to_dbu $y]
        $load setPlacementStatus FIRM
        set gap [expr {$load_x + $load_width}]
      }
    }
    set placed($stage,$part) $members
    puts [format "Transmit %s stage, %s: %d flops, x %.1f to %.1f um" $stage $part [llength $members] \
      [tcl::mathfunc::min {*}[lmap site $sites {lindex $site 0}]] [tcl::mathfunc::max {*}[lmap site $sites {lindex $site 0}]]]
  }
}

# REPEATERS
# Each bit's wires get their repeaters here, in columns about 50 um apart on the bit's own
# row, fixed, so that no repeater leaves the bit's row. Port buffers are added at the pins by
# placement.
set repeater [expr {"BUFx4f_ASAP7_75t_$primary"}]
lassign [master_size $repeater] repeater_width
set columns [dict create \
  in [list 45.0 90.0] \
  middle [list 175.0 225.0 275.0 325.0 375.0] \
  out [list 450.0 500.0]]

# A chain of repeaters at the given sites from a net to one of its sinks (an instance pin,
# or the port when the sink is empty); returns the net that now reaches the sink.
proc repeat_net {net sink sites name} {
  global repeater
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $repeater]
  set source $net
  set index 0
  foreach site $sites {
    lassign $site x y orientation
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setOrient $orientation
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus FIRM
    set net $output
    incr index
  }
  if {[llength $sink] == 2} {
    lassign $sink kind object
    $object disconnect
    $object connect $net
    # A port's net keeps the port's name, which in the written netlist would join it to
    # the port again (576 loops at sign-off, run T15), so the net left behind is renamed.
    if {$kind eq "bterm"} {
      $source rename ${name}_source
    }
  }
  return $net
}

foreach part {channel strip} {
  set first_members $placed(first,$part)
  set second_members $placed(second,$part)
  set count [llength $first_members]
  set sites [dict create]
  dict for {segment xs} $columns {
    foreach x $xs {
      dict set sites $segment,$x [stage_sites $count $repeater_width [expr {2 * $repeater_width}] \
        [dict get $spans $part] $x 1]
    }
  }
  foreach first $first_members second $second_members position [lsearch -all [lrepeat $count x] x] {
    lassign $first bit first_flop
    lassign $second bit second_flop
    if {$bit >= [llength $transmit_in]} {
      continue
    }
    set chain {}
    foreach segment {in middle out} {
      set segment_sites($segment) [lmap x [dict get $columns $segment] {lindex [dict get $sites $segment,$x] $position}]
    }
    set first_d [$first_flop findITerm D]
    repeat_net [$first_d getNet] [list iterm $first_d] $segment_sites(in) transmit_in_$bit
    set second_d [$second_flop findITerm D]
    repeat_net [$second_d getNet] [list iterm $second_d] $segment_sites(middle) transmit_middle_$bit
    set port [$block findBTerm "pt_out_data\[$bit\]"]
    repeat_net [$port getNet] [list bterm $port] $segment_sites(out) transmit_out_$bit
  }
}

# The middle channel between the stages is a soft blockage, which keeps the distributor's
# logic out of it. The strip stays open, since the placer pushes the port buffers and the
# repair's buffers out of a blockage as well.
lassign [dict get $spans channel] y_low y_high
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $lane_width] [ord::microns_to_dbu $y_low] \
  [ord::microns_to_dbu $east_low] [ord::microns_to_dbu $y_high]]
$blockage setSoft

# The strip is kept for the transmit bus, the AXI port buffers and the reset synchronizer.
# Left open, it took some 19,000 of the top's cells, distributor registers and repair
# buffers among them (run T10), whose wires then crossed the south row of partitions. Hard
# blockages cover the strip under the lanes, clear of the transmit ports' buffers at the die
# edges, and the strip under u_mac above its lowest rows, which hold the AXI port buffers.
# They hold for the global placements only, since the electrical repair puts the buffers of
# the transmit bus's own wires on their rows in the strip.
set port_rows 3.78
set port_reach 10.0
set mac_right [expr {$mac_x + $mac_width}]
set strip_boxes {}
foreach box [list \
    [list $port_reach $margin $mac_x $south_row] \
    [list $mac_right $margin [expr {$die_width - $port_reach}] $south_row] \
    [list $mac_x [expr {$margin + $port_rows}] $mac_right $south_row]] {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  lappend strip_boxes [list $x_low $y_low $x_high $y_high]
  puts [format "Strip blockage for global placement %.1f %.1f %.1f %.1f" {*}$box]
}
odb::dbStringProperty_create $block global_placement_blockages $strip_boxes

# PINS
# Ingress, completion, clock, resets and scan leave north over the distributor, the AXI
# master south under u_mac, and the transmit bus west and east, split over the middle
# channel and the south strip in proportion to their heights.
set top_area_low [expr {$lane_width + 1.0}]
set top_area_high [expr {$die_width - $lane_width - 1.0}]

# The transmit chains are cut in four bands from west to east, so the two western chains
# take the west end of the north edge's top area and the two eastern ones its east end.
set first_transmit_chain [expr {$scan_first_port + [dict get $scan_chains_per_clock clk_core]}]
set transmit_chains [dict get $scan_chains_per_clock clk_pt]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $transmit_chains} {incr chain} {
  set port [expr {$first_transmit_chain + $chain}]
  set side [expr {$chain < $transmit_chains / 2 ? "west_scan" : "east_scan"}]
  lappend $side "scan_in\[$port\]" "scan_out\[$port\]"
}
place_pin_row $west_scan north $pin_layer_vertical $top_area_low [expr {$top_area_low + 4.0}]
place_pin_row $east_scan north $pin_layer_vertical [expr {$top_area_high - 4.0}] $top_area_high
set transmit_scan [concat $west_scan $east_scan]

# The lanes' chains leave beside their own columns, lanes 0 and 2 at the west end of the top
# area and lanes 1 and 3 at its east end. In the order of the port names they stood up to
# 240 um from their lane, and lane 0's scan_out[15] missed its output budget by 588 ps
# (run T12).
set lane_scan [dict create west {} east {}]
foreach name [ports_matching {scan_in* scan_out*}] {
  if {$name in $transmit_scan} {
    continue
  }
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    switch [[$iterm getInst] getName] {
      u_lane0 - u_lane2 {dict lappend lane_scan west $name}
      u_lane1 - u_lane3 {dict lappend lane_scan east $name}
    }
  }
}
set lane_scan_span 10.0
place_pin_row [dict get $lane_scan west] north $pin_layer_vertical [expr {$top_area_low + 4.5}] \
  [expr {$top_area_low + 4.5 + $lane_scan_span}]
place_pin_row [dict get $lane_scan east] north $pin_layer_vertical \
  [expr {$top_area_high - 4.5 - $lane_scan_span}] [expr {$top_area_high - 4.5}]
set placed_scan [concat $transmit_scan [dict get $lane_scan west] [dict get $lane_scan east]]

# The rest stand by the logic behind them, split at the staging SRAM pair in the middle of
# the edge. West: clock, completion, the core reset, in_data's low half, the ingress header
# beside the head logic, and u_mac's chains whose u_mac pins lie west of the middle. East:
# the scan enable, u_mac's other chains, in_data's high half, the transmit reset and the
# top's own chains. In name order (T21) the header stood at x = 371 um, 125 um east of the
# head logic, and in_domain[2] reached the head registers over a 29 fF wire (-153.0 ps at
# SS); u_mac's chains stood 116 um east of its pins, and the setup repair left one buffer on
# each of their 250 um nets (468 ps at u_mac/scan_in[6]).
set edge_middle [expr {$die_width / 2}]
set mac_chains {}
foreach name [ports_matching {scan_in* scan_out*}] {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm getInst] eq $mac} {
      lassign [$iterm getAvgXY] found x y
      lappend mac_chains [list $name [ord::dbu_to_microns $x]]
    }
  }
}
set mac_chains [lsort -real -index 1 $mac_chains]
set mac_west [lmap entry $mac_chains {expr {[lindex $entry 1] < $edge_middle ? [lindex $entry 0] : [continue]}}]
set mac_east [lmap entry $mac_chains {expr {[lindex $entry 1] >= $edge_middle ? [lindex $entry 0] : [continue]}}]
set data_bits [ports_matching {in_data*}]
set data_half [expr {[llength $data_bits] / 2}]
set west_ports [concat [ports_matching {clk_core cpl_* rst_core_n}] [lrange $data_bits 0 $data_half-1] \
  [ports_matching {in_addr* in_domain* in_opcode* in_valid in_ready}] $mac_west]
set east_ports [concat [ports_matching {scan_en}] $mac_east [lrange $data_bits $data_half end] \
  [ports_matching {rst_pt_n}]]
foreach name [ports_matching {scan_*}] {
  if {$name ni $placed_scan && $name ni $west_ports && $name ni $east_ports} {
    lappend east_ports $name
  }
}
place_pin_row $west_ports north $pin_layer_vertical [expr {$top_area_low + 5.0 + $lane_scan_span}] $edge_middle
place_pin_row $east_ports north $pin_layer_vertical $edge_middle [expr {$top_area_high - 5.0 - $lane_scan_span}]

# Each AXI pin stands under the u_mac pin that it connects to, on the nearest track, so that
# the top's share of the AXI budget is its port buffer and the strip's height of wire.
set tracks [lsort -real [lmap track [track_positions $pin_layer_vertical] {ord::dbu_to_microns $track}]]
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
set pitch [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]
set constant_axi {}
foreach name [ports_matching {m_axi_*}] {
  set terminal [[$mac getMaster] findMTerm $name]
  if {$terminal eq "NULL"} {
    lappend constant_axi $name
    continue
  }
  set box [$terminal getBBox]
  set x [expr {$mac_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set index [lsearch -bisect -real $tracks $x]
  if {$index < 0 || ($index + 1 < [llength $tracks] &&
      [lindex $tracks $index+1] - $x < $x - [lindex $tracks $index])} {
    incr index
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [lindex $tracks $index] 0] \
    -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
  set track [ord::microns_to_dbu [lindex $tracks $index]]
  lappend used_tracks(south,$pin_layer_vertical) [expr {$track - $pitch}] $track [expr {$track + $pitch}]
}

# The AXI bits that every transfer holds at 0 are tied at the top and have no u_mac pin.
# They take the free tracks under u_mac.
place_pin_row $constant_axi south $pin_layer_vertical [expr {$mac_x + 1.0}] [expr {$mac_x + $mac_width - 1.0}]

# clk_pt takes its track first, in the middle of the strip's west edge.
set strip_middle [expr {($margin + $south_row) / 2}]
place_pin_row [ports_matching {clk_pt}] west $pin_layer_horizontal \
  [expr {$strip_middle - 0.5}] [expr {$strip_middle + 0.5}]
foreach edge {west east} names [list $transmit_in $transmit_out] {
  place_pin_row [lrange $names 0 [expr {$channel_bits - 1}]] $edge $pin_layer_horizontal \
    [expr {$middle_channel + 0.5}] [expr {$middle_channel + $channel - 0.5}]
  place_pin_row [lrange $names $channel_bits end] $edge $pin_layer_horizontal \
    [expr {$margin + 0.5}] [expr {$south_row - 0.5}]
}
