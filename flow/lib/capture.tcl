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

# TREE BALANCE
# A level may balance its trees below the tree builder (clock_balance_step_ps). The target of
# each clock is the late group's arrival, the mean latency of the registers at or after the
# clock's mean, taken once after the tree is built. Sinks are register clock pins, SRAM clock
# pins at their arrival, and partitions' clock pins at the pin's arrival plus the middle of
# the view's insertion. Each round walks the tree from the clock port down and delays every
# subtree whose sinks all stand early, as a whole, by buffers in front of its root pin, so
# that its mean comes to the target and no sink passes the target by more than the
# tolerance; a mixed subtree is searched further down. A register is never delayed alone.
# T22 aimed at the mean of the present round, which rose with every delayed subtree: ten
# rounds used 678 buffers and moved clk_core's mean from 899 to 949 ps.
proc clock_tree_children {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
    return {}
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set children {}
  foreach child [[$output getNet] getITerms] {
    if {[$child isInputSignal]} {
      lappend children $child
    }
  }
  return $children
}

proc timer_pin_name {iterm} {
  return "[string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# {count sum low high} of the sinks below an input pin of the tree, kept in the array
# summary by pin name.
proc clock_subtree_summary {iterm sinks summary_name} {
  upvar $summary_name summary
  set name [timer_pin_name $iterm]
  if {[dict exists $sinks $name]} {
    set value [dict get $sinks $name]
    set result [list 1 $value $value $value]
  } else {
    set result [list 0 0.0 1e9 -1e9]
    foreach child [clock_tree_children $iterm] {
      lassign [clock_subtree_summary $child $sinks summary] count sum low high
      lassign $result total_count total_sum total_low total_high
      set result [list [expr {$total_count + $count}] [expr {$total_sum + $sum}] \
        [expr {min($total_low, $low)}] [expr {max($total_high, $high)}]]
    }
  }
  set summary($name) $result
  return $result
}

# Delays to insert, as {iterm buffers}, from the top of the tree down.
proc clock_subtree_delays {iterm target step tolerance summary_name} {
  upvar $summary_name summary
  lassign $summary([timer_pin_name $iterm]) count sum low high
  if {$count == 0} {
    return {}
  }
  set children [clock_tree_children $iterm]
  set register [expr {[llength $children] == 0 && ![[[$iterm getInst] getMaster] isBlock]}]
  set delay [expr {min($target - $sum / $count, $target + $tolerance - $high)}]
  if {$delay >= $step / 2 && !$register} {
    return [list [list $iterm [expr {max(1, int($delay / $step))}]]]
  }
  set found {}
  foreach child $children {
    lappend found {*}[clock_subtree_delays $child $target $step $tolerance summary]
  }
  return $found
}

# Sink latencies (ps) by clock, {clock {pin latency}}, from the registers' latencies.
proc clock_sink_latencies {registers partitions clock_pin corner} {
  set sinks {}
  dict for {pin entry} $registers {
    lassign $entry clock latency
    dict set sinks $clock $pin $latency
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] in $partitions} {
      lassign [view_insertion [$master getName] $corner] low high
      set inside [expr {($low + $high) / 2}]
      set pin_names [list $clock_pin]
    } else {
      set inside 0.0
      set pin_names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]]} {
          lappend pin_names [$mterm getName]
        }
      }
    }
    foreach pin_name $pin_names {
      set pin [get_pins -quiet "[string map {\\\[ \[ \\\] \]} [$inst getName]]/$pin_name"]
      if {$pin eq ""} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      dict for {clock corners} $arrivals {
        if {[dict exists $corners $corner]} {
          dict set sinks $clock [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12 + $inside}]
        }
      }
    }
  }
  return $sinks
}

proc balance_clock_tree {partitions clock_pin corner buffer step_ps tolerance_ps rounds} {
  set block [ord::get_db_block]
  set added 0
  set targets {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set registers [register_latencies $corner]
    set all_sinks [clock_sink_latencies $registers $partitions $clock_pin $corner]
    set by_clock {}
    dict for {pin entry} $registers {
      dict lappend by_clock {*}$entry
    }
    set delays {}
    dict for {clock values} $by_clock {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {![dict exists $targets $clock]} {
        set late [lmap value $values {expr {$value >= $mean ? $value : [continue]}}]
        dict set targets $clock [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      }
      set target [dict get $targets $clock]
      set sinks [dict get $all_sinks $clock]
      set sink_values [dict values $sinks]
      set early [llength [lmap value $sink_values {expr {$value < $target - $tolerance_ps ? 1 : [continue]}}]]
      puts [format "Tree balance round %d, %s: target %.1f ps, registers %.1f to %.1f ps (mean %.1f), \
        sinks %.1f to %.1f ps, %d more than %.0f ps early" $round $clock $target \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [tcl::mathfunc::min {*}$sink_values] [tcl::mathfunc::max {*}$sink_values] $early $tolerance_ps]
      if {$round == $rounds} {
        continue
      }
      set port [$block findBTerm $clock]
      if {$port eq "NULL"} {
        continue
      }
      array unset summary
      set found {}
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          clock_subtree_summary $iterm $sinks summary
          lappend found {*}[clock_subtree_delays $iterm $target $step_ps $tolerance_ps summary]
        }
      }
      set count [tcl::mathop::+ 0 {*}[lmap entry $found {lindex $entry 1}]]
      puts [format "Tree balance round %d, %s: %d subtrees delayed with %d buffers" $round $clock [llength $found] $count]
      lappend delays {*}$found
    }
    if {[llength $delays] == 0} {
      break
    }
    foreach entry $delays {
      lassign $entry iterm count
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer -net [get_nets [[$iterm getNet] getName]] \
          -load_pins [get_pins [timer_pin_name $iterm]] -location $location \
          -buffer_name balance_delay_$added -net_name balance_delay_${added}_net
        incr added
      }
    }
  }
  puts "Tree balance: $added delay buffers"
}


# Timer names of the tree's cells below every clock port: buffers, inverters and gates.
proc clock_tree_cells {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [llength [get_clocks -quiet [$port getName]]] == 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    while {[llength $pins] > 0} {
      set iterm [lindex $pins end]
      set pins [lrange $pins 0 end-1]
      set children [clock_tree_children $iterm]
      if {[llength $children] > 0} {
        lappend names [string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]
        lappend pins {*}$children
      }
    }
  }
  return [lsort -unique $names]
}
