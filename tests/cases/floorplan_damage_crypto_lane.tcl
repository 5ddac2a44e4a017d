set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
source flow/lib/platform.tcl

# VIEWS AND DATABASE
read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
read_lef [macro_lef fakeram_256x128]
foreach lib [cell_libs FF $vt_list] {
  read_liberty $lib
}
read_liberty [macro_lib fakeram_256x128]
read_db $flow_build/crypto_lane/$stage.odb
read_sdc constraints/crypto_lane.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# HOLD REPAIR
# A 150 ps hold margin at the fast corner makes repair_timing pad nearly every flop's input,
# so its hold cells pass 10% of the cell area and the utilization leaves its tolerance.
repair_timing -hold -hold_margin 150 -max_buffer_percent 40 -max_utilization 100

# SRAM ORIENTATION AND CHANNEL
# Key SRAM 1 is turned to R180, with its pins away from the logic, and pushed 20 um east,
# which opens an empty gap between the two SRAMs.
set sram [$block findInst u_round1.u_key_sram.u_ram]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y

# KEEP-OUT
# The other SRAMs get a halo of 1 um on their west side, under the planned 2 um.
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && $inst ne $sram} {
    if {[$inst getHalo] ne "NULL"} {
      odb::dbBox_destroy [$inst getHalo]
    }
    odb::dbBox_create $inst $micron [expr {2 * $micron}] [expr {2 * $micron}] [expr {2 * $micron}]
  }
}

# PIN EDGE
# line_valid moves from the inner (east) edge to the west edge.
set die [$block getDieArea]
set pin [lindex [[$block findBTerm line_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $x1 - $x0}] $y1

# THRESHOLD FLAVOURS
# Every third RVT cell moves to its SLVT twin, about a third of the cells.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [string match TAPCELL* $name]} continue
  if {[incr count] % 3 != 0} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

write_db $::env(BAD_DATABASE)
