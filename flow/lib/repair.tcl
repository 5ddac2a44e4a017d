# Cells that repair puts inside a fence join it, so that legalization keeps them there.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# Parity of the reset at a net, through buffers and inverters back to the reset's root net,
# or -1 where another cell drives it.
proc reset_parity {net root} {
  set parity 0
  while {$net ne "NULL"} {
    if {$net eq $root} {
      return $parity
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_single_input [$driver getMaster]]} {
      return -1
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[single_input_term $driver] getNet]
  }
  return -1
}

# Each input that takes the reset on the way to one of the ports is moved onto a new buffer
# or inverter fed from the reset's port buffer, one for each polarity.
proc early_reset_branches {reset_port port_names} {
  global primary
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $reset_port] getNet]
  set root $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set root [[$inst findITerm Y] getNet]
    }
  }
  set loads [dict create 0 {} 1 {}]
  foreach name $port_names {
    set net [[$block findBTerm $name] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set inputs {}
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      set found 0
      foreach input $inputs {
        set parity [reset_parity [$input getNet] $root]
        if {$parity >= 0} {
          dict lappend loads $parity $input
          set found 1
        }
      }
      if {$found || ![is_single_input [$driver getMaster]]} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set db [ord::get_db]
  dict for {parity inputs} $loads {
    if {[llength $inputs] == 0} {
      continue
    }
    set master [$db findMaster [expr {$parity ? "INVx2_ASAP7_75t_$primary" : "BUFx2_ASAP7_75t_$primary"}]]
    set cell [odb::dbInst_create $block $master reset_branch_$parity]
    set net [odb::dbNet_create $block reset_branch_${parity}_net]
    [$cell findITerm A] connect $root
    [$cell findITerm Y] connect $net
    set x 0
    set y 0
    set old_nets {}
    foreach input $inputs {
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $net
      lassign [[$input getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $cell setLocation [expr {$x / [llength $inputs]}] [expr {$y / [llength $inputs]}]
    $cell setPlacementStatus PLACED
    puts "Reset branch $parity: [llength $inputs] inputs ([join [lmap input $inputs {
      format %s/%s [[$input getInst] getName] [[$input getMTerm] getName]}] {, }])"
    foreach old $old_nets {
      remove_dead_buffers $old
    }
  }
}

# Buffers left driving nothing are removed, back along the tree.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![is_single_input [$driver getMaster]]} {
      return
    }
    set input [[single_input_term $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each cell on the worst path from the reset to each port takes, of its family's sizes and
# flavours, the one that gives the port the most slack.
proc size_reset_paths {reset_port port_names} {
  global dont_use
  foreach name $port_names {
    set port [get_ports $name]
    set path [lindex [find_timing_paths -from [get_ports $reset_port] -to $port -path_delay max] 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [lsearch -exact $cells [get_cells -of_objects $pin]] < 0} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Za-z0-9]+?)x[0-9a-z]+_ASAP7_75t_[A-Z]+$} $master -> family]} {
        continue
      }
      set best [get_lib_cells */$master]
      set best_slack [get_property $port slack_max]
      foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_*] {
        set excluded 0
        foreach pattern $dont_use {
          if {[string match $pattern [get_name $candidate]]} {
            set excluded 1
          }
        }
        if {$excluded} {
          continue
        }
        replace_cell $cell $candidate
        set slack [get_property $port slack_max]
        if {$slack > $best_slack + 0.1} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $cell $best
    }
    puts [format "Reset path to %s: slack %.1f ps" $name [get_property $port slack_max]]
  }
}

# Cells that overlap a macro, each with the macro.
proc cells_on_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] &&
          [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
        lappend found [list $inst $macro]
        break
      }
    }
  }
  return $found
}

# PORT TIES
# A tie cell whose net carries only ports is lost during placement (the top's constant AXI
# outputs were left undriven in run T15), so the nets of such tie cells are noted before
# global placement, and any of them left without a driver gets a tie cell again amid its
# ports, with a buffer for each port, ahead of the last legalization.
proc tie_nets_with_ports {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set ports [lmap port [$net getBTerms] {$port getName}]
      if {[llength $ports] > 0} {
        lappend found [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] $ports]
      }
    }
  }
  return $found
}

proc restore_port_ties {ties} {
  global primary
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary]
  foreach tie $ties {
    lassign $tie master_name pin port_names
    set undriven {}
    foreach port_name $port_names {
      set net [[$block findBTerm $port_name] getNet]
      if {$net eq "NULL" || $net in $undriven} {
        continue
      }
      set driven 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend undriven $net
      }
    }
    foreach net $undriven {
      regsub -all {[^A-Za-z0-9_]} [$net getName] _ base
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${base}_tie]
      [$inst findITerm $pin] connect $net
      set ports [$net getBTerms]
      set x 0
      set y 0
      foreach port $ports {
        set port_box [$port getBBox]
        incr x [expr {[$port_box xMin] / [llength $ports]}]
        incr y [expr {[$port_box yMin] / [llength $ports]}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED

      # Each port takes the constant through a buffer of its own, as from synthesis, and the
      # tie's net gives up the name of the port that it no longer carries.
      set net_name [$net getName]
      $net rename ${base}_constant
      foreach port $ports {
        regsub -all {[^A-Za-z0-9_]} [$port getName] _ port_base
        set port_net [odb::dbNet_create $block ${port_base}_port]
        set buffer [odb::dbInst_create $block $buffer_master ${port_base}_tie_buffer]
        $port disconnect
        $port connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set port_box [$port getBBox]
        $buffer setLocation [$port_box xMin] [$port_box yMin]
        $buffer setPlacementStatus PLACED
      }
      puts "Tie cell [$inst getName] and [llength $ports] port buffers for $net_name"
    }
  }
}

# A floorplan may keep cells out of an area during global placement alone, with blockages
# that it lists in the block's property global_placement_blockages.
proc release_global_placement_blockages {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block global_placement_blockages]
  if {$property eq "NULL"} {
    return
  }
  set boxes [$property getValue]
  set released 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  puts "Blockages released after global placement: $released"
}

# Each cell on a macro moves just past the macro's nearest edge that stays in the core.
proc move_off_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set moved [cells_on_macros]
  foreach entry $moved {
    lassign $entry inst macro
    set box [$inst getBBox]
    set macro_box [$macro getBBox]
    set halo [ord::microns_to_dbu 2.0]
    set width [$box getDX]
    set height [$box getDY]
    set moves [list \
      [list [expr {[$macro_box xMin] - $halo - $width}] [$box yMin]] \
      [list [expr {[$macro_box xMax] + $halo}] [$box yMin]] \
      [list [$box xMin] [expr {[$macro_box yMin] - $halo - $height}]] \
      [list [$box xMin] [expr {[$macro_box yMax] + $halo}]]]
    set best ""
    foreach move $moves {
      lassign $move x y
      if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        continue
      }
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 0] [lindex $best 1]
    }
  }
  puts "Cells moved off macros: [llength $moved]"
}

# THRESHOLD FLAVOUR SHARE
# Cells of one flavour beyond the share are swapped to the next slower flavour, those with
# the most setup slack first, so that the share holds with the least loss of slack.
proc limit_flavour_share {tag cap} {
  set slower [dict get {SL L L R} $tag]
  set total [count_cells]
  set members [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag" *]
  set excess [expr {[llength $members] - int(floor($cap * $total))}]
  puts [format "Flavour %s: %d of %d cells (%.1f%%), cap %.1f%%" $tag [llength $members] $total \
    [expr {100.0 * [llength $members] / $total}] [expr {100.0 * $cap}]]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach cell $members {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $cell $slack]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    lassign $entry cell slack
    set master [get_property $cell ref_name]
    regsub "_ASAP7_75t_$tag\$" $master "_ASAP7_75t_$slower" replacement
    replace_cell $cell [get_lib_cells */$replacement]
  }
  puts [format "Flavour %s: %d cells swapped to %s, from %.1f ps of slack down; WNS now %.1f ps" $tag $excess \
    $slower [lindex $ranked $excess-1 1] [worst_slack -max]]
}

# Cells fixed by the floorplan (FIRM: the top's reset synchronizer and transmit stages) are
# released to the legalizer, which moves a legal cell only where it overlaps: the repair may
# have resized one into its fixed neighbour (DPL-0033 in the top's run T6).
proc release_firm_cells {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "Fixed cells released to the legalizer: $released"
}

# PLACEMENT SNAPSHOTS
# Locations of every placed standard cell, and the half-perimeter wire of the signal nets.
proc saved_locations {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED NONE} || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend saved [list [$inst getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $saved
}

# Cells are kept by name, since the timing-driven placement's repair may remove some.
proc restore_locations {saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry name x y status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

proc placed_wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}]
    if {[llength $boxes] < 2} {
      continue
    }
    set xs [lsort -integer [lmap point $boxes {lindex $point 0}]]
    set ys [lsort -integer [lmap point $boxes {lindex $point 1}]]
    incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  return [expr {$total / double([ord::microns_to_dbu 1.0])}]
}
