# OUTLINE
lassign [initialize_partition [dict get $outline lane_width] [dict get $outline row_height]] \
  core_x core_y core_width core_height

# KEY SRAMS
# The two SRAMs stand back to back with their pins facing out: key SRAM 0 faces round
# unit 0 in the west part, key SRAM 1 faces round unit 1 and the ports in the east part.
# They sit on the core's south edge, and the rows over them are cut with the taps' halo.
lassign [master_size fakeram_256x128] sram_width sram_height
set srams [instances_of fakeram_256x128]
set west_share 0.4
set pair_width [expr {2 * $sram_width}]
set x [round_down [expr {$core_x + $west_share * ($core_width - $pair_width)}] 0.054]
foreach sram $srams orientation {R0 MY} {
  place_macro_at $sram $x $core_y $orientation 2.0
  set x [ord::dbu_to_microns [[$sram getBBox] xMax]]
}

# PINS
# Every signal port is on the east edge, the lane's inner edge in the top; the copies
# east of the distributor are mirrored (MY). The ciphertext and MAC links take the south
# part, toward u_mac; the line link, clock and reset take the north part. The chains are
# stitched in horizontal bands that start and end at this edge, so each chain's scan_in
# and scan_out sit at the height of its band.
set chains [dict get $scan_chains_per_clock clk_core]
set band [expr {$core_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$core_y + ($chain + 0.5) * $band}]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] east $pin_layer_horizontal \
    [expr {$middle - 0.5}] [expr {$middle + 0.5}]
}
set row_height [dict get $outline row_height]
set split [expr {0.62 * $row_height}]
place_pin_row [ports_matching {mac_* ct_*}] east $pin_layer_horizontal 2.0 [expr {$split - 2.0}]
place_pin_row [ports_matching {clk_core rst_n scan_en}] east $pin_layer_horizontal [expr {$split - 1.0}] [expr {$split + 1.0}]
place_pin_row [ports_matching {line_*}] east $pin_layer_horizontal [expr {$split + 2.0}] [expr {$row_height - 2.0}]
