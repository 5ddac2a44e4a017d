set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $flow_build/write_engine/$stage.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHANNELS
# u_mac moves 10 um east, which widens its west channel to 22 um and runs it into u_lane3.
set mac [$block findInst u_mac]
lassign [$mac getLocation] x y
$mac setPlacementStatus PLACED
$mac setLocation [expr {$x + 10 * $micron}] $y

# PARTITION ORIENTATION
# u_lane1 stands in R0 like the west copies, so its links face the die's east edge.
set lane [$block findInst u_lane1]
$lane setPlacementStatus PLACED
$lane setOrient R0

write_db $::env(BAD_DATABASE)
