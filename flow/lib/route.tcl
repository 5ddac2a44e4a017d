source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage 5_grt

# DETAILED ROUTE
# The router's own checker runs after its last pass; every marker it leaves is reported, and
# each pass after the first writes its markers too (at most 10,000 of a kind), so that a route
# stopped early still shows where they lie.
# A level may stop the router after fewer passes in its routing settings.
load_routing_settings
set_routing_layers -signal M2-$max_route_layer -clock $clock_bottom_layer-$max_route_layer

# DECAP FILL
# Where a level's free rows are wide, decap cells take them before the router runs, so that
# its wires keep clear of them. Plain fill alone put 1,248,628 fill cells into the top (run
# T15). Each gap is filled largest cell first, and plain fill completes the gaps that the
# decap sizes cannot (DPL-0002 with decaps alone, T18).
if {$decap_fill} {
  set decaps {}
  foreach vt $vt_list {
    foreach name {DECAPx10 DECAPx6 DECAPx4 FILLER FILLERxp5} {
      lappend decaps ${name}_ASAP7_75t_[vt_tag $vt]
    }
  }
  filler_placement $decaps
  global_connect
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "Decap fill: $count cells"
}

puts "Detailed route: at most $route_iterations passes"
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]
}
puts "Router markers: $markers"

save_stage 5_route
puts "Route done in [expr {[clock seconds] - $start}] s"
