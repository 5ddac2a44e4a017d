# OUTLINE
lassign [initialize_partition [dict get $outline mac_width] [dict get $outline row_height]] \
  core_x core_y core_width core_height

# SRAMS
# The four data SRAMs stand in two back-to-back pairs, pins facing out, which splits the
# core in three: lane 2's links in the west part, the set pipeline, tag SRAM, tracker and
# AXI master in the middle, lane 3's links in the east part. Every SRAM is centred on the
# core's height, so that the north and south edges stay free for the lane and AXI pins.
# The tag SRAM faces west toward the data SRAMs of ways 0 and 1.
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x256] tag_width tag_height
set data_srams [instances_of fakeram_256x128]
set tag_sram [lindex [instances_of fakeram7_64x256] 0]
set pair_width [expr {2 * $data_width}]
set free_width [expr {$core_width - 2 * $pair_width - $tag_width}]
set side_share 0.2

set data_y [round_down [expr {$core_y + ($core_height - $data_height) / 2}] 0.27]
set west_pair [round_down [expr {$core_x + $side_share * $free_width}] 0.054]
set east_pair [round_down [expr {$core_x + $core_width - $side_share * $free_width - $pair_width}] 0.054]
set x $west_pair
foreach sram [lrange $data_srams 0 1] orientation {R0 MY} {
  place_macro_at $sram $x $data_y $orientation 2.0
  set x [ord::dbu_to_microns [[$sram getBBox] xMax]]
}
set x $east_pair
foreach sram [lrange $data_srams 2 3] orientation {R0 MY} {
  place_macro_at $sram $x $data_y $orientation 2.0
  set x [ord::dbu_to_microns [[$sram getBBox] xMax]]
}
set middle [expr {($west_pair + $pair_width + $east_pair) / 2}]
set tag_y [round_down [expr {$core_y + ($core_height - $tag_height) / 2}] 0.27]
place_macro_at $tag_sram [round_down [expr {$middle - $tag_width / 2}] 0.054] $tag_y R0 2.0

# PINS
# Lanes 0 and 1 reach the north edge over the distributor, lanes 2 and 3 the west and east
# edges across their channels; hints, flushes, completions, clock and scan come from the
# north, and the AXI master leaves on the south edge. rst_n enters in the middle of the
# AXI pins, beside the handshakes that it gates within the cycle.
proc lane_ports {lane} {
  set names {}
  foreach bus {ct_valid ct_ready ct_data ct_last ct_addr ct_domain
               mac_valid mac_ready mac_line_addr mac_slot mac_value mac_domain} {
    set bits [ports_matching [list "$bus\\\[*"]]
    set slice [expr {[llength $bits] / 4}]
    for {set bit [expr {$lane * $slice}]} {$bit < ($lane + 1) * $slice} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

set die_width [expr {$core_width + 2 * $core_x}]
set die_height [dict get $outline row_height]
set third [expr {$die_width / 3}]
place_pin_row [lane_ports 0] north $pin_layer_vertical 1.0 [expr {$third - 1}]

# Scan chains are cut into bands of the core by the flops' x order, and each chain loops
# from the north edge and back. The chains' ports go in chain order across the middle
# third, each scan_in beside its scan_out, so that a chain's ports stand nearest its band.
set chains [dict get $scan_chains_per_clock clk_core]
set scan_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan_ports north $pin_layer_vertical [expr {$third + 1}] [expr {2 * $third - 1}]
place_pin_row [ports_matching {hint_* flush_* cpl_* clk_core scan_en}] north \
  $pin_layer_vertical [expr {$third + 1}] [expr {2 * $third - 1}]

place_pin_row [lane_ports 1] north $pin_layer_vertical [expr {2 * $third + 1}] [expr {$die_width - 1}]
place_pin_row [lane_ports 2] west $pin_layer_horizontal 2.0 [expr {$die_height - 2}]
place_pin_row [lane_ports 3] east $pin_layer_horizontal 2.0 [expr {$die_height - 2}]
place_pin_row [concat $reset_port $reset_gated_ports] south $pin_layer_vertical \
  [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}]
set axi_ports {}
foreach name [ports_matching {m_axi_*}] {
  if {$name ni $reset_gated_ports} {
    lappend axi_ports $name
  }
}
place_pin_row $axi_ports south $pin_layer_vertical 1.0 [expr {$die_width - 1}]

# LINE BUFFER FENCES
# Each lane's line buffer takes the ciphertext beats straight from its pins, which leave it
# 170 ps, so it is fenced along its lane's edge. The AXI master's multiplexer then reads
# the slot across the core with a whole cycle. Lanes 0 and 1 get a band under their part
# of the north edge, lanes 2 and 3 a strip along the west and east edges below that band.
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set band_depth 6.48
set strip_width 4.32
set fences [list \
  0 [list $core_x [expr {$core_top - $band_depth}] $third $core_top] \
  1 [list [expr {2 * $third}] [expr {$core_top - $band_depth}] $core_right $core_top] \
  2 [list $core_x $core_y [expr {$core_x + $strip_width}] [expr {$core_top - $band_depth}]] \
  3 [list [expr {$core_right - $strip_width}] $core_y $core_right [expr {$core_top - $band_depth}]]]
set block [ord::get_db_block]
foreach {lane box} $fences {
  set name line_buffer_$lane
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set prefix [format {g_lane\[%d\].u_line_buffer.} $lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Fence %s: %d cells in %.1f x %.1f um" $name $members \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}
