source flow/lib/common.tcl
source flow/lib/routing.tcl
set start [clock seconds]
read_views
read_db $build/5_eco_placed.odb
set block [ord::get_db_block]

# ROUTING SETTINGS
load_routing_settings
set_routing_layers -signal M2-$max_route_layer -clock $clock_bottom_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EVERY SIGNAL NET AGAIN
# An incremental route that holds revision A's wires as special shapes leaves corner spacing
# violations against them, which the router does not check against special nets (runs LB2 to
# LB6). Every signal and clock net is routed again on the ECO's placement, so that no wire is
# held. The global route guides stay where every net has them (revision A's, and the ECO's
# incremental global route for the nets that it changed), so that the new wires follow the
# old ones and the extracted slews move little; a database without them is routed globally
# again.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "ECO route: $unrouted nets without wires"

# A round that only swapped flavours keeps every wire.
if {$unrouted == 0} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  save_stage 5_eco
  puts "ECO route: nothing to route"
  return
}

set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "ECO route: wires of $destroyed nets removed, $unguided nets without global route guides"
if {$unguided > 0} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  pin_access
  global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $reports/eco_grt_congestion.rpt -verbose
}

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]
}
puts "Router markers: $markers"
if {$markers > 0} {
  utl::error FLW 81 "the ECO's route left $markers markers"
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
save_stage 5_eco
puts "ECO route done in [expr {[clock seconds] - $start}] s"
