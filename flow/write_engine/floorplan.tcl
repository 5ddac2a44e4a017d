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

# CORE RESET SYNCHRONIZER
# Its two flops stand in the south strip under u_mac's rst_n pin, since rst_n gates u_mac's
# AXI handshakes within the cycle. The lanes take their own branches of its output.
set reset_box [[[$mac getMaster] findMTerm rst_n] getBBox]
set reset_x [expr {$mac_x + [ord::dbu_to_microns [$reset_box xMin]]}]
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

# STAGING SRAMS
# Back to back on the north edge of the distributor area, pins facing out to the
# distributor logic on either side.
lassign [master_size fakeram7_64x256] staging_width staging_height
set staging [instances_of fakeram7_64x256]
set x [round_down [expr {$die_width / 2 - $staging_width}] 0.054]
set y [round_down [expr {$die_height - $margin - $staging_height}] 0.27]
foreach sram $staging orientation {R0 MY} {
  place_macro_at $sram $x $y $orientation 2.0
  set x [expr {$x + $staging_width}]
}

# TRANSMIT BUS
# The middle channel and the south strip hold the transmit pipeline: stage 1 in the west
# third of both, stage 2 in the east third. Each stage is fenced there. The middle third is
# a soft blockage, which keeps the placer out and lets repair put the bus's repeaters, and
# the AXI port buffers under u_mac, there.
set block [ord::get_db_block]
set third [expr {$die_width / 3}]
set spans [list [list $margin $south_row] [list $middle_channel [expr {$middle_channel + $channel}]]]
proc fence {name patterns spans x_low x_high} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach span $spans {
    lassign $span y_low y_high
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Fence $name: $members cells"
}
fence transmit_first $transmit_first $spans $margin $third
fence transmit_second $transmit_second $spans [expr {2 * $third}] [expr {$die_width - $margin}]
foreach span $spans {
  lassign $span y_low y_high
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $third] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu [expr {2 * $third}]] [ord::microns_to_dbu $y_high]]
  $blockage setSoft
}

# PINS
# Ingress, completion, clock, resets and scan leave north over the distributor, the AXI
# master south under u_mac, and the transmit bus west and east, split over the middle
# channel and the south strip in proportion to their heights.
set top_area_low [expr {$lane_width + 1.0}]
set top_area_high [expr {$die_width - $lane_width - 1.0}]
place_pin_row [ports_matching {in_* cpl_* clk_core rst_core_n rst_pt_n scan_*}] north \
  $pin_layer_vertical $top_area_low $top_area_high

# Each AXI pin stands under the u_mac pin that it connects to, on the nearest track, so that
# the top's share of the AXI budget is its port buffer and the strip's height of wire.
set tracks [lsort -real [lmap track [track_positions $pin_layer_vertical] {ord::dbu_to_microns $track}]]
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
foreach name [ports_matching {m_axi_*}] {
  set box [[[$mac getMaster] findMTerm $name] getBBox]
  set x [expr {$mac_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set index [lsearch -bisect -real $tracks $x]
  if {$index < 0 || ($index + 1 < [llength $tracks] &&
      [lindex $tracks $index+1] - $x < $x - [lindex $tracks $index])} {
    incr index
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [lindex $tracks $index] 0] \
    -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
}

# clk_pt takes its track first, in the middle of the strip's west edge.
set strip_middle [expr {($margin + $south_row) / 2}]
place_pin_row [ports_matching {clk_pt}] west $pin_layer_horizontal \
  [expr {$strip_middle - 0.5}] [expr {$strip_middle + 0.5}]
set channel_share [expr {$channel / ($channel + $strip)}]
foreach {edge patterns} {west {pt_in_*} east {pt_out_*}} {
  set names [ports_matching $patterns]
  set split [expr {int(round([llength $names] * $channel_share))}]
  place_pin_row [lrange $names 0 [expr {$split - 1}]] $edge $pin_layer_horizontal \
    [expr {$middle_channel + 0.5}] [expr {$middle_channel + $channel - 0.5}]
  place_pin_row [lrange $names $split end] $edge $pin_layer_horizontal \
    [expr {$margin + 0.5}] [expr {$south_row - 0.5}]
}
