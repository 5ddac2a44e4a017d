source flow/lib/common.tcl
load_stage 1_floorplan

# TAPS
# Every row segment gets taps at most 25 um apart, so no cell is over 30 um from one.
# The rows are cut 2.16 um beside a macro and 3.0 um over it, which removes the short
# rows over the key SRAMs that stand nearly as tall as the core.
# Standard cells that the floorplan fixed are lifted while the rows are cut: a row that held
# one was left whole, and ran on under a lane with its end cap inside it (the top's reset
# stages, DPL-0033 in placement T21).
set lifted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend lifted [list $inst {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus NONE
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.16 -halo_width_y 3.0
foreach entry $lifted {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "Fixed cells lifted while the rows were cut: [llength $lifted]"

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6; a partition's supply pins are its M6 straps.
set pin_layers [expr {$max_route_layer eq "M6" ? "M6" : "M7"}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each partition draws its current through the vias where the top's M7 straps cross its
# pins. At a pitch of 10.8 um u_mac's drop was 1.013% of the supply, over the top's share of
# 1% (run T15, ir), so the top's straps stand at 5.4 um.
if {$max_route_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their whole width; the core grid's M5 straps
# run over the SRAMs and only need vias down to those bars.
set sram_masters {}
foreach macro $macros {
  if {[llength [instances_of $macro]] > 0} {
    lappend sram_masters $macro
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# PARTITION GRID
# The top's M7 straps land on each partition's M6 supply pins. The halo keeps the top's own
# M5 and M6 straps a strap's spacing clear of the partitions, whose layers end at M6.
if {[llength $partitions] > 0} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 2_power
