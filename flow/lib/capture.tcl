# PORT CAPTURE GATES
# A level may name the clock gates whose registers capture straight from its pins
# (capture_gates: glob patterns on the gates' instance names). The tree builder hangs a gated
# branch early in the tree, so the capture edge of those registers lands ahead of the mean
# clock arrival that the port budgets count from, and the window between setup and hold at
# the pin shrinks: in the MAC partition's tree of run M19, the line buffers' beat registers
# were clocked at 369.7 ps against the registers' mean of 455.3 ps at SS, which left the
# ct_* inputs some 37 ps (design review of floorplan J3). Buffers go in front of each such
# gate until its registers' mean latency at the slow corner is no more than half a buffer's
# delay before the mean of all the clock's registers.

# Register clock pins below a gated clock net, through the tree's buffers and inverters.
proc gated_clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        # The database escapes the brackets of a name; the timer's names have none.
        lappend sinks "[string map {\\\[ \[ \\\] \]} [$inst getName]]/CLK"
      }
    }
  }
  return $sinks
}

# Latency (ps, at the given corner) of every register clock pin, by pin name, and each
# pin's clock.
proc register_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set found [get_full_name $pin] [list $clock [expr {[dict get $corners $corner] * 1e12}]]
      }
    }
  }
  return $found
}

proc delay_capture_gates {patterns corner buffer step_ps} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  set added 0
  set done {}
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set latencies [register_latencies $corner]
    set sums {}
    dict for {pin entry} $latencies {
      lassign $entry clock latency
      dict lappend sums $clock $latency
    }
    set inserted 0
    foreach gate $gates {
      if {[$gate getName] in $done} {
        continue
      }
      set net [[$gate findITerm GCLK] getNet]
      set values {}
      set clock ""
      foreach pin [gated_clock_sinks $net] {
        if {[dict exists $latencies $pin]} {
          lassign [dict get $latencies $pin] clock latency
          lappend values $latency
        }
      }
      if {[llength $values] == 0} {
        lappend done [$gate getName]
        continue
      }
      set all [dict get $sums $clock]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set gated [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$round == 0} {
        puts [format "Capture gate %s: %d registers at %.1f ps against the mean %.1f ps" \
          [$gate getName] [llength $values] $gated $mean]
      }
      if {$mean - $gated <= $step_ps / 2} {
        lappend done [$gate getName]
        puts [format "Capture gate %s: %.1f ps against %.1f ps after %d rounds" [$gate getName] $gated $mean $round]
        continue
      }
      # The buffer goes in front of the gate's clock pin, so that an enable from a pin gains
      # the same time as the registers behind the gate.
      set clock_iterm [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $buffer -net [get_nets [[$clock_iterm getNet] getName]] \
        -load_pins [get_pins "[string map {\\\[ \[ \\\] \]} [$gate getName]]/CLK"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name capture_delay_$added -net_name capture_delay_${added}_net
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "Capture gates: [llength $gates] gates, $added delay buffers"
}

# PARTITION CLOCKS
# At the top, a partition's registers are clocked at its clock pin's arrival plus the
# insertion inside it, which its timing view gives as a minimum and a maximum
# (min_clock_tree_path and max_clock_tree_path). The tree builder put u_mac's clock pin at
# 257.9 ps at SS, so that its registers (370.6 to 574.6 ps behind the pin) were clocked some
# 170 ps before the top's own (mean 898.5 ps), and the top's reset stage missed u_mac's rst_n
# by 165.0 ps (placement T21 after the tree). Buffers go in front of each partition's clock pin
# until the middle of its registers' span is no more than half a buffer's delay before the
# top's mean.
proc view_insertion {master corner} {
  global flow_build
  set handle [open $flow_build/$master/abstract/$master.$corner.lib]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 60 "no ${kind}_clock_tree_path in the $corner view of $master"
    }
    lappend found $value
  }
  return $found
}

proc delay_partition_clocks {partitions clock_pin corner buffer step_ps} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      lassign [view_insertion $master $corner] low high
      lappend targets [list $inst [expr {($low + $high) / 2}]]
    }
  }
  set added 0
  set done {}
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set latencies [register_latencies $corner]
    set sums {}
    dict for {pin entry} $latencies {
      lassign $entry clock latency
      dict lappend sums $clock $latency
    }
    set inserted 0
    foreach target $targets {
      lassign $target inst inside
      set name [$inst getName]
      if {$name in $done} {
        continue
      }
      set pin [get_pins "[string map {\\\[ \[ \\\] \]} $name]/$clock_pin"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict size $arrivals] == 0} {
        lappend done $name
        continue
      }
      set clock [lindex [dict keys $arrivals] 0]
      set arrival [expr {[dict get $arrivals $clock $corner] * 1e12}]
      set all [dict get $sums $clock]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      if {$round == 0} {
        puts [format "Partition clock %s: pin at %.1f ps, registers at %.1f ps against the mean %.1f ps" \
          $name $arrival [expr {$arrival + $inside}] $mean]
      }
      if {$mean - ($arrival + $inside) <= $step_ps / 2} {
        lappend done $name
        puts [format "Partition clock %s: registers at %.1f ps against %.1f ps after %d rounds" \
          $name [expr {$arrival + $inside}] $mean $round]
        continue
      }
      set iterm [$inst findITerm $clock_pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_delay_$added -net_name partition_delay_${added}_net
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "Partition clocks: [llength $targets] partitions, $added delay buffers"
}
