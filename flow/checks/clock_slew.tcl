set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 75.0}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
if {[file exists flow/$level/checks.tcl]} {
  source flow/$level/checks.tcl
}

proc stop {message} {
  puts "CLOCK SLEW FAIL $::level $::mode $::corner: $message"
  exit 1
}

foreach file [list $netlist $spef $sdc_dir/$level.$mode.sdc] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}

# VIEWS
foreach lib [cell_libs $corner $vt_list] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
foreach partition $partitions {
  set view [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build"}]/$partition/abstract/$partition.$corner.lib
  if {![file exists $view]} {
    stop "$view does not exist"
  }
  read_liberty $view
}
read_verilog $netlist
link_design $design

# PARASITICS AND CONSTRAINTS
# The SPEF is read first, as sign-off's timer does, since the SDC's port budgets follow the
# clock arrival that the parasitics set.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc_dir/$level.$mode.sdc
report_parasitic_annotation > /dev/null
set_propagated_clock [all_clocks]

# CLOCK TREE PINS
# The tree is walked from each clock's source through every cell up to the clock pins of
# registers and macros. Every pin on the way (buffers, inverters, gates, muxes) counts.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set tree [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier [list $source [get_nets -quiet [get_full_name $source]]]
  }
}
set visited [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry driver net
    if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    dict set tree [get_full_name $driver] $driver
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      dict set tree $name $load
      if {[dict exists $sinks $name]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend next [list $output [get_nets -quiet -of_objects $output]]
      }
    }
  }
  set frontier $next
}
if {[dict size $tree] == 0} {
  stop "no clock tree pins found"
}

# SLEW
set over 0
set worst_pin ""
set worst 0.0
set sink_count 0
set sink_worst 0.0
set handle [open [expr {[info exists ::env(CLOCK_SLEW_LIST)] ? $::env(CLOCK_SLEW_LIST) : "/dev/null"}] w]
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at $name"
  }
  puts $handle [format "%s %.1f" $name $slew]
  if {[dict exists $sinks $name]} {
    incr sink_count
    set sink_worst [expr {max($sink_worst, $slew)}]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 40} {
      puts [format "over %s %.1f ps" $name $slew]
    }
  }
}
if {$sink_count == 0} {
  stop "no register or macro clock pin reached"
}
puts [format "CLOCK SLEW %s %s %s: %d tree pins (%d clock pins), worst %.1f ps at %s, clock pins worst %.1f ps, %d over %.0f ps" \
  $level $mode $corner [dict size $tree] $sink_count $worst $worst_pin $sink_worst $over $limit]

# BUSES BUILT TO THE CLOCK PATHS' LIMIT
# A level may name a bus that revision B's ECO cannot build again (slew_bus_sources in its
# setup: input ports and registers by pattern). Its wires are walked from those ports and from
# the registers' outputs through single-input cells (buffers, inverters) to the next register
# pins and the output ports, and every pin and output port on the way counts against the same
# limit.
if {[info exists slew_bus_sources]} {
  set starts {}
  foreach pattern [dict get $slew_bus_sources ports] {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend starts $port
      }
    }
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach pattern [dict get $slew_bus_sources registers] {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend starts {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
  }
  if {[llength $starts] == 0} {
    stop "no port or register of the bus found"
  }
  set bus [dict create]
  set bus_nets [dict create]
  set frontier $starts
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      # A port's net bears the port's name.
      if {[get_ports -quiet [get_full_name $driver]] ne "" && [get_property $driver direction] eq "input"} {
        set net [get_nets -quiet [get_full_name $driver]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq "" || [dict exists $bus_nets [get_full_name $net]]} {
        continue
      }
      dict set bus_nets [get_full_name $net] 1
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          dict set bus "port [get_full_name $port]" $port
        }
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set bus [get_full_name $load] $load
        set cell [get_cells -of_objects $load]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] == 1 && ![dict exists $registers [get_full_name $cell]]} {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  set bus_over 0
  set bus_worst 0.0
  set bus_worst_pin ""
  dict for {name pin} $bus {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at $name"
    }
    puts $handle [format "bus %s %.1f" $name $slew]
    if {$slew > $bus_worst} {
      set bus_worst $slew
      set bus_worst_pin $name
    }
    if {$slew > $limit} {
      incr bus_over
      if {$bus_over <= 40} {
        puts [format "over bus %s %.1f ps" $name $slew]
      }
    }
  }
  puts [format "BUS SLEW %s %s %s: %d pins on %d nets from %d sources, worst %.1f ps at %s, %d over %.0f ps" \
    $level $mode $corner [dict size $bus] [dict size $bus_nets] [llength $starts] $bus_worst $bus_worst_pin $bus_over $limit]
  incr over $bus_over
}
close $handle
if {$over > 0 && $corner eq "SS"} {
  puts "CLOCK SLEW FAIL $level $mode $corner"
  exit 1
}
if {$over > 0} {
  puts "CLOCK SLEW OVER $level $mode $corner, reported only: the limit binds at SS"
  exit 0
}
puts "CLOCK SLEW PASS $level $mode $corner"
