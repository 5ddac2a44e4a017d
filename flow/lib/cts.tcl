source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/routing.tcl
set start [clock seconds]
load_stage 3_place {SS FF}

# MACRO HALOS
# The halos kept cells off the macros' edges during placement; the rows beside and over
# the macros are cut, so legalization still keeps that space free. The global router
# reads a halo as a blockage on every layer, which sent nets and clock branches around
# the key SRAMs instead of over them on M5 and M6.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
}

# CLOCK TREE
# Inverters on the clock are cloned next to their registers first, so that the tree
# builder sees plain buffered nets. The tree is built of LVT buffers: the 5% derate acts
# on the whole insertion delay, and every picosecond of it narrows the window that the
# port budgets leave between setup and hold at a port's register.
# Leaves drive at most 12 sinks within 40 um from a BUFx8 or larger: with up to 20 sinks from
# BUFx4 upwards, 25 clock pins of the routed lane (run L15) switched in up to 76.9 ps at the
# typical corner, against sign-off's 60 ps.
repair_clock_inverters
set clock_buffers [lmap size {8 12} {format "BUFx%d_ASAP7_75t_L" $size}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers
detailed_placement

# LONG CLOCK WIRES
# A level may bound the clock wires that the tree leaves (clock_max_wire_um in its routing
# settings). At the top, gated nets of a few registers spread along a lane's edge were left
# as one star of up to 116 um: 428 clock pins switched in up to 226.9 ps at the typical
# corner (T18). On T18's tree, buffering clock wires over 40 um (605 buffers on 324 nets)
# brought every clock pin under 100 ps at the slow corner, against 141 pins over before.
load_routing_settings
if {$clock_max_wire_um > 0} {
  repair_clock_nets -max_wire_length $clock_max_wire_um
  detailed_placement
}
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC places port delays at the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
apply_constraints
report_clock_skew -digits 1
puts [format "Setup after the tree: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold after the tree: WNS %.1f ps" [worst_slack -min]]

# TIMING REPAIR
# Hold is repaired at both corners with 10 ps over the SDC's uncertainty, which leaves room
# for the routed parasitics and for the flat timing of the partitions inside the top.
load_routing_settings
if {$repair_timing_after_tree} {
  repair_timing -setup -repair_tns 100 -max_utilization 90
  # The buffer cap ends the hold repair with an error (RSZ-0060). At the top, against the MAC
  # partition's finished view, 5,330 endpoints missed hold after the tree and the cap was
  # reached at 6,418 buffers (run T18): the stage keeps those buffers and goes on, and the
  # misses stand in the later reports.
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 12 -max_utilization 90} message]} {
    puts "Hold repair stopped: $message"
    puts [format "Hold after the repair: WNS %.1f ps" [worst_slack -min]]
  }
  limit_flavour_share SL $slvt_cap
} else {
  puts "Timing repair after the tree: skipped (flow/$level/routing.tcl)"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage cts [expr {[clock seconds] - $start}]
