source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
set start [clock seconds]
load_stage 2_power

# THRESHOLD FLAVOURS
# Placement and electrical repair use the first flavour alone.
set flavour_patterns [lmap vt [lrange $vt_list 1 end] {format "*_ASAP7_75t_%s" [vt_tag $vt]}]
set_dont_use $flavour_patterns

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
foreach line [stitch_scan_chains $scan_chains_per_clock $scan_first_port] {
  puts $line
}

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

# ELECTRICAL REPAIR
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary/H
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# RESET GATES
# Outputs that the reset gates within the cycle take it from their own cell on the port
# buffer's net, since a branch deep in the reset's tree would use up their budget.
if {[info exists reset_gated_ports]} {
  early_reset_branches $reset_port $reset_gated_ports
}
join_fences
detailed_placement

# SETUP REPAIR
# At the slow corner with the SDC's derates and uncertainty. Every cell starts in the first
# flavour, and the repair swaps the cells of failing paths to the faster ones by slack.
# Both faster flavours are freed at once, because the repair settles its choice of flavours
# when it first swaps one. The SLVT share is then brought under its cap.
estimate_parasitics -placement
puts [format "Setup before repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
unset_dont_use $flavour_patterns
set_dont_use $dont_use
repair_timing -setup -repair_tns 100 -max_utilization 90
puts [format "Setup after repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
if {[info exists reset_gated_ports]} {
  size_reset_paths $reset_port $reset_gated_ports
}
limit_flavour_share SL $slvt_cap
join_fences

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 3_place
write_def $build/3_place.def
write_verilog $build/3_place.v
report_stage place [expr {[clock seconds] - $start}]

# PICTURE
set lefs [concat $tech_lef [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs [macro_lef $macro]
}
foreach partition $partitions {
  lappend lefs $flow_build/$partition/abstract/$partition.lef
}
exec klayout -zz -r flow/lib/image.py -rd def_file=$build/3_place.def \
  -rd image_file=$build/$level.place.png -rd lef_files=$lefs
