source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/routing.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage 4_cts {SS FF}

# ROUTING LAYERS
# Signals from M2, the clock from M4 unless a level's routing settings name another layer;
# M1 carries the rails and cell pins only. A level may set its own adjustments there too.
load_routing_settings
set_routing_layers -signal M2-$max_route_layer -clock $clock_bottom_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK WIRE RULES
# A level may route its clock nets at the default width and spacing.
if {!$clock_wide_rules} {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "Clock nets at the default rule: $plain"
}

# PARTITION BLOCKAGES
# A level may block layers over its partitions' whole outlines. A partition's obstruction
# starts 0.181 um inside its edge, and T18's router left a clock net's M6 wire and V6 vias in
# that strip and on u_lane0's VDD strap (13 markers), where the global route's M6 and M7
# overflow had sent it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $partitions || [llength $partition_blockage_layers] == 0} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name $partition_blockage_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "Blockage over [$inst getName] on $partition_blockage_layers"
}

# GLOBAL ROUTE
pin_access
# A level may let the route go on with the overflow that its rip-up iterations leave.
set congestion_options [expr {$global_route_overflow_allowed ? {-allow_congestion} : {}}]
global_route -congestion_iterations $global_route_iterations {*}$congestion_options \
  -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "Setup at global route: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold at global route: WNS %.1f ps" [worst_slack -min]]

# REPAIR WITH ROUTED WIRES
# Two rounds, each on the wires of the last global route: slew and capacitance first, then
# setup with 15 ps to spare (the routed and extracted lane of run L15 read 17.8 ps worse than
# its global route), then hold at both corners, then the legalization and the incremental
# route of what moved. The electrical repair leads each round, since in run L16 one left
# last, after the timing repairs, turned +3.7 ps into -33.0 ps and hold into -7.2 ps.
if {!$repair_at_global_route} {
  puts "Repair at global route: skipped (flow/$level/routing.tcl)"
}
foreach round [expr {$repair_at_global_route ? {1 2} : {}}] {
  if {$round > 1} {
    estimate_parasitics -global_routing
    puts [format "Setup before round %d: WNS %.1f ps, TNS %.1f ps" $round [worst_slack -max] [total_negative_slack -max]]
  }
  repair_design -slew_margin 20 -cap_margin 20
  if {$repair_timing_after_tree} {
    repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 90
    repair_timing -hold -hold_margin 10 -max_buffer_percent 12 -max_utilization 90
    limit_flavour_share SL $slvt_cap
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion_options -congestion_report_file $reports/grt_congestion_round$round.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
puts [format "Setup after repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold after repair: WNS %.1f ps" [worst_slack -min]]

save_stage 5_grt
report_stage grt [expr {[clock seconds] - $start}]
