# OUTLINE
lassign [initialize_partition [dict get $outline mac_width] [dict get $outline row_height]] \
  core_x core_y core_width core_height

# SRAMS
# The five SRAMs stand on the north edge, so that the south band under them runs the whole
# width for the AXI master, the write data multiplexer and the fill logic, and no AXI pin is
# shaded. The data SRAMs stand in two back-to-back pairs, each SRAM facing out, 40 um in from
# the side edges: the outer ways face the lane 2 and lane 3 strips across a wide gap, and the
# inner ways face the middle. Their read pins (the lowest 37 um of each pin edge) face down
# toward the writeback logic, and the fill data rise to their write pins. The tag SRAM stands
# between the pairs, facing west.
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x256] tag_width tag_height
set data_srams [instances_of fakeram_256x128]
set tag_sram [lindex [instances_of fakeram7_64x256] 0]
set edge_gap 40.0                         ;# outer way's pin gap beside the lane strip
set pair_gap 0.108                        ;# clear of the SRAMs' shifts onto the pin tracks
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

set data_y [round_down [expr {$core_top - 2.1 - $data_height}] 0.27]
set west_outer [round_down [expr {$core_x + $edge_gap}] 0.054]
set west_inner [round_down [expr {$west_outer + $data_width + $pair_gap}] 0.054]
set east_outer [round_down [expr {$core_right - $edge_gap - $data_width}] 0.054]
set east_inner [round_down [expr {$east_outer - $data_width - $pair_gap}] 0.054]
foreach sram $data_srams x [list $west_outer $west_inner $east_inner $east_outer] \
    orientation {R0 MY R0 MY} {
  place_macro_at $sram $x $data_y $orientation 2.0
}
set middle [expr {($west_inner + $data_width + $east_inner) / 2}]
set tag_y [round_down [expr {$core_top - 2.1 - $tag_height}] 0.27]
place_macro_at $tag_sram [round_down [expr {$middle - $tag_width / 2}] 0.054] $tag_y R0 2.0

# Halos are 4 um on the east side of every SRAM, which is the pin side of ways 1 and 3, so
# that their pins' wires fan out before they meet the cells in front. A halo box is stored
# with sorted corners, so it cannot be wider on the west side.
foreach sram [concat $data_srams $tag_sram] {
  odb::dbBox_destroy [$sram getHalo]
  set side [ord::microns_to_dbu 2.0]
  odb::dbBox_create $sram $side $side [ord::microns_to_dbu 4.0] $side
}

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
set corner [expr {$core_x + $edge_gap - 1.0}]
place_pin_row [lane_ports 0] north $pin_layer_vertical 1.0 [expr {$corner - 1}]

# Scan chains are cut into bands of the core by the flops' x order, and each chain loops
# from the north edge and back. The chains' ports go in chain order across the middle, each
# scan_in beside its scan_out, so that a chain's ports stand nearest its band.
set chains [dict get $scan_chains_per_clock clk_core]
set scan_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan_ports north $pin_layer_vertical [expr {$corner + 1}] [expr {$die_width - $corner - 1}]
place_pin_row [ports_matching {hint_* flush_* cpl_* clk_core scan_en}] north \
  $pin_layer_vertical [expr {$corner + 1}] [expr {$die_width - $corner - 1}]

place_pin_row [lane_ports 1] north $pin_layer_vertical [expr {$die_width - $corner + 1}] [expr {$die_width - 1}]
place_pin_row [lane_ports 2] west $pin_layer_horizontal 2.0 [expr {$die_height - 2}]
place_pin_row [lane_ports 3] east $pin_layer_horizontal 2.0 [expr {$die_height - 2}]
place_pin_row [concat $reset_port $reset_gated_ports] south $pin_layer_vertical \
  [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}]
# The write data and strobes take the middle of the south row, so that the lanes' beats and
# the writeback buffer meet at one write register under the middle of the partition; the
# read data lead the row, and the addresses, IDs and responses end it.
set other_ports {}
foreach name [ports_matching {m_axi_*}] {
  if {$name ni $reset_gated_ports && ![regexp {^m_axi_(rdata|wdata|wstrb)} $name]} {
    lappend other_ports $name
  }
}
set axi_ports [concat [ports_matching {m_axi_rdata*}] [ports_matching {m_axi_wdata* m_axi_wstrb*}] \
  $other_ports]
place_pin_row $axi_ports south $pin_layer_vertical 1.0 [expr {$die_width - 1}]

# LINE BUFFER FENCES
# Each lane's line buffer takes the ciphertext beats straight from its pins, which leave it
# 170 ps, so its beat register and control are fenced along its lane's edge. The low half of
# the line slot (its flops take the name of the output, line_data) and its clock gate are
# left out of the fence, so that they stand at the AXI master's multiplexer, and the beat
# register's outputs cross the core to both with a whole cycle. Lanes 0 and 1 get a band
# under their part of the north edge, lanes 2 and 3 a strip along the west and east edges
# below that band.
set band_depth 6.48
set strip_width 4.32
set fences [list \
  0 [list $core_x [expr {$core_top - $band_depth}] [expr {$west_outer - 2.0}] $core_top] \
  1 [list [expr {$east_outer + $data_width + 2.0}] [expr {$core_top - $band_depth}] $core_right $core_top] \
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
    set low_half [expr {[string first ${prefix}line_data [$inst getName]] == 0 ||
                        [string first ${prefix}u_low_gate [$inst getName]] == 0}]
    if {[string first $prefix [$inst getName]] == 0 && !$low_half} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Fence %s: %d cells in %.1f x %.1f um" $name $members \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# CORNER DENSITY
# Under the north bands, between the side edges and the outer ways, the lanes' pins, the side
# strips and the outer ways' pins meet. M36 placed cells there at 55 to 81% of the area, and
# its global route removed its last overflow by detours (setup -343.2 ps, hold -200.0 ps on
# its guides). The global and incremental placements keep those corners at half density
# (probe P2: -178.7 ps, hold -76.3 ps, 1,095,321 um of wire against 1,210,876 um).
set corner_depth 30.0
set screens [list \
  [list $core_x [expr {$core_top - $band_depth - $corner_depth}] [expr {$west_outer - 2.0}] [expr {$core_top - $band_depth}]] \
  [list [expr {$east_outer + $data_width + 2.0}] [expr {$core_top - $band_depth - $corner_depth}] $core_right [expr {$core_top - $band_depth}]]]
set screen_boxes {}
foreach box $screens {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setMaxDensity 50
  lappend screen_boxes [list $x_low $y_low $x_high $y_high]
}
odb::dbStringProperty_create $block global_placement_blockages $screen_boxes
