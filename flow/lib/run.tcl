# Runs one stage of one level when the content of its inputs has changed.
# Usage: tclsh flow/lib/run.tcl LEVEL STAGE
lassign $argv level stage
set root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build $root/$level
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# STAGE INPUTS
# The partitions' views come from placement while the top is planned, and from the
# finished layout for sign-off.
set common {flow/lib/common.tcl flow/lib/platform.tcl}
set abstract_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "place"}]
set ::env(ABSTRACT_STAGE) $abstract_stage
set stages [dict create \
  synth     [list "" {flow/synth/synth.tcl flow/synth/clock_gate_map.v flow/lib/platform.tcl} {synth.v}] \
  floorplan [list synth [concat $common flow/lib/floorplan.tcl flow/lib/outline.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/$level/floorplan.tcl] {1_floorplan.odb}] \
  power     [list floorplan [concat $common flow/lib/power.tcl] {2_power.odb}] \
  place     [list power [concat $common flow/lib/place.tcl flow/lib/repair.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/image.py flow/$level/clock.tcl] {3_place.odb}] \
  abstract  [list $abstract_stage [concat $common flow/lib/abstract.tcl] [list abstract/$level.lef abstract/$level.SS.lib abstract/$level.TT.lib abstract/$level.FF.lib]] \
  check     [list place [concat $common flow/lib/check.tcl] {}] \
  cts       [list place [concat $common flow/lib/cts.tcl flow/lib/capture.tcl flow/lib/repair.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/$level/clock.tcl] {4_cts.odb}] \
  grt       [list cts [concat $common flow/lib/grt.tcl flow/lib/repair.tcl flow/lib/report.tcl flow/$level/clock.tcl] {5_grt.odb}] \
  route     [list grt [concat $common flow/lib/route.tcl flow/lib/report.tcl flow/$level/clock.tcl] {5_route.odb}] \
  eco       [list route [concat $common flow/lib/eco.tcl flow/lib/report.tcl flow/$level/clock.tcl] {5_eco.odb}] \
  finish    [list eco [concat $common flow/lib/finish.tcl flow/lib/report.tcl flow/lib/image.py flow/$level/clock.tcl] {final.odb final.gds final.v final.spef}]]
lassign [dict get $stages $stage] previous scripts outputs

# POST-ROUTE REPAIR
# A level with repair settings (flow/LEVEL/route_repair.tcl) repairs hold, slew and setup on its
# routed database in the eco stage, in place of the flavour swaps alone, and routes every net again.
set route_repair [expr {$stage eq "eco" && [file exists flow/$level/route_repair.tcl]}]
if {$route_repair} {
  set scripts [concat $common flow/lib/route_repair.tcl flow/lib/repair.tcl flow/lib/report.tcl flow/lib/routing.tcl \
    eco/route_all.tcl flow/$level/route_repair.tcl flow/$level/clock.tcl [glob -nocomplain flow/$level/routing.tcl]]
}

# The level's settings and constraints feed every stage; synthesis also reads the RTL. A
# level's tree and routing settings, where it has them, feed those stages alone.
set inputs [concat $scripts flow/$level/setup.tcl [glob -nocomplain constraints/$level.*.sdc]]
if {$stage in {cts grt route}} {
  set inputs [concat $inputs flow/lib/routing.tcl [glob -nocomplain flow/$level/routing.tcl]]
}
if {$stage eq "synth"} {
  set rtl_files {}
  set partitions {}
  source flow/$level/setup.tcl
  if {[info exists ::env(FLOW_RTL_FILES)]} {
    set rtl_files $::env(FLOW_RTL_FILES)
  }
  set inputs [concat $inputs $rtl_files]
} else {
  lappend inputs $build/$previous.sha256
  set partitions {}
  source flow/$level/setup.tcl
  foreach partition $partitions {
    lappend inputs $root/$partition/abstract.sha256
  }
}

# OUTLINE
# A level's floorplan follows from the outline that the synthesized areas and outline
# settings of all levels give it. The outline is planned here and hashed by value, so that
# a change elsewhere that leaves this level's outline as it was does not lay it out again.
set outline_settings ""
if {$stage eq "floorplan"} {
  set planner [interp create]
  $planner eval {
    namespace eval utl {}
    proc utl::error {tool code message} {
      return -code error "$tool-$code $message"
    }
  }
  $planner eval [list set flow_build $root]
  if {[catch {$planner eval {
    source flow/lib/platform.tcl
    source flow/lib/outline.tcl
    plan_outline
  }} outline]} {
    puts stderr "$level $stage: no outline: $outline"
    exit 1
  }
  interp delete $planner
  set outline_keys [dict create \
    crypto_lane {row_height lane_width} \
    mac_partition {row_height mac_width} \
    write_engine {row_height lane_width mac_width distributor_width die_width die_height}]
  foreach key [dict get $outline_keys $level] {
    append outline_settings [format "outline %s %.3f\n" $key [dict get $outline $key]]
  }
}

# CONTENT HASH
set listing ""
foreach file [lsort -unique $inputs] {
  if {![file exists $file]} {
    puts stderr "$level $stage: missing input $file"
    exit 1
  }
  append listing [lindex [exec sha256sum $file] 0] "  " $file "\n"
}
append listing $outline_settings
set stamp $build/$stage.sha256
file mkdir $build/logs
set listing_file $build/logs/$stage.inputs
set handle [open $listing_file w]
puts -nonewline $handle $listing
close $handle
set digest [lindex [exec sha256sum $listing_file] 0]

set current 1
if {![file exists $stamp]} {
  set current 0
} else {
  set handle [open $stamp]
  set recorded [string trim [read $handle]]
  close $handle
  if {$recorded ne $digest} {
    set current 0
  }
}
foreach output $outputs {
  if {![file exists $build/$output]} {
    set current 0
  }
}
if {$current} {
  puts "$level $stage: up to date"
  exit 0
}

# RUN
file delete $stamp
set ::env(LEVEL) $level
set ::env(FLOW_BUILD) $root
set ::env(BUILD_DIR) $build
# A level may pin the thread count of its stages (stage_threads in its setup, with a default
# entry), since a placement repeats exactly only on the thread count that made it.
if {[info exists stage_threads]} {
  if {[dict exists $stage_threads $stage]} {
    set threads [dict get $stage_threads $stage]
  } elseif {[dict exists $stage_threads default]} {
    set threads [dict get $stage_threads default]
  }
}
set ::env(THREADS) $threads
set log $build/logs/$stage.log
puts "$level $stage: running on $threads threads, log in $log"
set start [clock seconds]
# OpenROAD reads its script file as it runs, so it gets a one-line script that sources the
# stage: an edit to the stage's script then cannot reach a run in progress.
set script $build/logs/$stage.tcl
set handle [open $script w]
puts $handle "source flow/lib/[expr {$route_repair ? "route_repair" : $stage}].tcl"
close $handle
set openroad [list openroad -no_init -no_splash -threads $threads -exit $script]
switch $stage {
  synth {
    set runs [list [list {} [list yosys -c flow/synth/synth.tcl]]]
  }
  check {
    set runs [list [list {CHECK_MODE func} $openroad] [list {CHECK_MODE shift} $openroad]]
  }
  abstract {
    set runs [lmap corner {SS TT FF} {list [list VIEW_CORNER $corner] $openroad}]
  }
  eco {
    set runs [list [list {ECO_STEP find} $openroad] [list {ECO_STEP apply} $openroad]]
    if {$route_repair} {
      # Each round extracts, repairs and routes every net again; a later round starts from the
      # last round's routed database (repair_rounds in the level's repair settings).
      set settings [interp create]
      $settings eval [list source flow/$level/route_repair.tcl]
      set rounds [expr {[$settings eval {info exists repair_rounds}] ? [$settings eval {set repair_rounds}] : 1}]
      interp delete $settings
      set runs {}
      for {set round 1} {$round <= $rounds} {incr round} {
        set from [expr {$round == 1 ? "5_route" : "5_eco"}]
        lappend runs [list [list ECO_STEP extract REPAIR_START $from REPAIR_ROUND $round] $openroad] \
          [list [list ECO_STEP repair REPAIR_START $from REPAIR_ROUND $round] $openroad] \
          [list [list ECO_STEP route REPAIR_START $from REPAIR_ROUND $round] $openroad]
      }
    }
  }
  default {
    set runs [list [list {} $openroad]]
  }
}
file delete $log
foreach run $runs {
  lassign $run settings command
  dict for {name value} $settings {
    set ::env($name) $value
  }
  if {[catch {exec {*}$command >>& $log} message]} {
    puts stderr "$level $stage: failed after [expr {[clock seconds] - $start}] s, see $log"
    exec tail -n 20 $log >@ stderr
    exit 1
  }
}
set seconds [expr {[clock seconds] - $start}]
puts "$level $stage: done in $seconds s"
set handle [open $build/logs/$stage.seconds w]
puts $handle $seconds
close $handle
set handle [open $stamp w]
puts $handle $digest
close $handle
