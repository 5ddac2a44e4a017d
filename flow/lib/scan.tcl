# NETLIST TRACING
proc is_single_input {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc single_input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Driver of a net behind buffers and inverters: a port name or an instance term.
proc net_source {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_single_input [$inst getMaster]]} {
      return [list term $driver]
    }
    set net [[single_input_term $inst] getNet]
  }
  return {}
}

proc plain_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Reset synchronizer stages: flops fed from a reset port, and flops fed by those.
proc synchronizer_flops {reset_ports} {
  set first {}
  set flops [plain_flops]
  foreach flop $flops {
    set source [net_source [[$flop findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports} {
      lappend first $flop
    }
  }
  set second {}
  foreach flop $flops {
    set source [net_source [[$flop findITerm D] getNet]]
    if {[lindex $source 0] eq "term" && [[lindex $source 1] getInst] in $first} {
      lappend second $flop
    }
  }
  return [concat $first $second]
}

# SCAN FLOP SWAP
# SDFH has the pins of DFFHQN plus SI and SE, so each flop is rebuilt on the scan master
# under its own name. SI stays open until the chains are stitched after placement.
proc swap_scan_flops {scan_enable reset_ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set kept [synchronizer_flops $reset_ports]
  set swapped 0
  foreach flop [plain_flops] {
    if {$flop in $kept} {
      continue
    }
    set name [$flop getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$flop getMaster] getName] -> drive flavour
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}__scan]
    foreach pin {D CLK QN} {
      set net [[$flop findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $flop
    $scan rename $name
    incr swapped
  }
  puts "Scan: [llength $kept] synchronizer flops kept, $swapped flops swapped to SDFH"
}

# CHAIN STITCHING
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[single_input_term $driver] getNet]
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Attach a port to a net, dropping a tie cell that held it.
proc move_port {port net} {
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# Order a band's flops as a loop that leaves the scan ports' edge and comes back to it:
# away from the edge in the near half of the band, back in the far half.
proc loop_order {flops edge} {
  if {$edge in {east west}} {
    set across 1
    set along 0
  } else {
    set across 0
    set along 1
  }
  set sorted [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] $across]}]]
  set half [expr {[llength $sorted] / 2}]
  set out [lsort -real -index 1 [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {
    list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] $along]}]]
  set back [lsort -real -index 1 [lmap entry [lrange $sorted $half end] {
    list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] $along]}]]
  if {$edge in {east north}} {
    set out [lreverse $out]
  } else {
    set back [lreverse $back]
  }
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

proc port_edge {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set distances [list \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

# Each clock's flops are cut by location into bands that run away from the scan ports'
# edge, one chain per band; chain k takes scan_in[port] and scan_out[port], counting
# from first_port.
# PORT END FLOPS
# A band that lies under an SRAM ends 50 to 90 um from its ports in the gaps between the SRAMs,
# and its scan_out port path then missed its functional budget by up to 82 ps after the tree
# (run M33). A level may set port_end_flops: each chain then starts at the free flop nearest
# its scan_in port and ends at the one nearest its scan_out port, taken from whichever band
# holds them, so that the long wire lies on a flop-to-flop shift path with a whole cycle.
proc nearest_free_flop {flops taken bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    if {[dict exists $taken $flop]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc chain_port_ends {chains first_port} {
  set block [ord::get_db_block]
  set all [concat {*}$chains]
  set taken [dict create]
  set ends {}
  set port $first_port
  foreach members $chains {
    set start [nearest_free_flop $all $taken [$block findBTerm "scan_in\[$port\]"]]
    dict set taken $start 1
    set end [nearest_free_flop $all $taken [$block findBTerm "scan_out\[$port\]"]]
    dict set taken $end 1
    lappend ends [list $start $end]
    incr port
  }
  set result {}
  foreach members $chains pair $ends {
    lassign $pair start end
    set inner {}
    foreach flop $members {
      if {![dict exists $taken $flop]} {
        lappend inner $flop
      }
    }
    lappend result [concat [list $start] $inner [list $end]]
  }
  return $result
}

proc stitch_scan_chains {chains_per_clock first_port} {
  global port_end_flops
  if {![info exists port_end_flops]} {
    set port_end_flops 0
  }
  set block [ord::get_db_block]
  set domains [dict create]
  foreach flop [scan_flops] {
    dict lappend domains [clock_source $flop] $flop
  }
  set edge [port_edge "scan_in\[$first_port\]"]
  if {$edge in {east west}} {
    set across 1
  } else {
    set across 0
  }
  set port $first_port
  set report {}
  dict for {clock count} $chains_per_clock {
    if {![dict exists $domains $clock]} {
      utl::error FLW 10 "no scan flops on $clock"
    }
    set flops [lsort -real -index 1 [lmap flop [dict get $domains $clock] {
      list $flop [lindex [$flop getLocation] $across]}]]
    set flops [lmap entry $flops {lindex $entry 0}]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      lappend chains [loop_order [lrange $flops $first $last] $edge]
    }
    if {$port_end_flops} {
      set chains [chain_port_ends $chains $port]
    }
    foreach members $chains {
      set scan_in [$block findBTerm "scan_in\[$port\]"]
      set scan_out [$block findBTerm "scan_out\[$port\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 11 "scan port $port missing"
      }
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
      }
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
          [$flop findITerm QN] connect $previous
        }
      }
      move_port $scan_out $previous
      lappend report "$clock chain $port: [llength $members] flops"
      incr port
    }
    dict unset domains $clock
  }
  if {[dict size $domains] > 0} {
    utl::error FLW 12 "scan flops on unplanned clocks: [dict keys $domains]"
  }
  return $report
}

# SCAN ENABLE TREE
# The flow takes the scan enable out of timing, so electrical repair strings its buffers
# along the loads: 57 in a row and 4.4 ns in the MAC partition (run M18), against a share of
# 3.7 ns. A level that sets scan_enable_tree_um gets a tree instead. The repair's buffers on
# the enable come out, every load joins a buffer at the middle of its grid square, and each
# level's buffers join the buffer of a square four times as wide, until one buffer is left
# on the port. Electrical repair then adds repeaters where an upper level's wire is long.
proc enable_tree_loads {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        utl::error FLW 81 "the scan enable's net holds an inverter ([$inst getName])"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

proc build_enable_tree {port_name leaf_um} {
  global primary
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  lassign [enable_tree_loads $port_net] buffers loads

  # The buffers are taken out parents first, so each one's loads move up to the port's net.
  foreach buffer $buffers {
    set out_net [[$buffer findITerm Y] getNet]
    set in_net [[$buffer findITerm A] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }

  set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary]
  set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary]
  set pins $loads
  set square [ord::microns_to_dbu $leaf_um]
  set level 0
  set created 0
  while {1} {
    set groups [dict create]
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $iterm
    }
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set next {}
    set index 0
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "scan_enable_tree_${level}_$index"
      # A net may not share its buffer's name: the netlist then names a wire and a cell alike,
      # and the sign-off extraction attached no parasitics to 317 such nets of run M19.
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
      incr created
    }
    puts [format "Scan enable tree level %d: %d buffers over %.0f um squares" $level $index [ord::dbu_to_microns $square]]
    if {[llength $next] == 1} {
      break
    }
    set pins $next
    set square [expr {$square * 4}]
    incr level
  }
  puts "Scan enable tree: [llength $buffers] repair buffers replaced by $created, [llength $loads] loads"
}
