source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/routing.tcl
source flow/lib/capture.tcl
set start [clock seconds]
load_stage 3_place {SS FF}

# MACRO HALOS
# The halos kept cells off the macros' edges during placement; the rows beside and over
# the macros are cut, so legalization still keeps that space free. The global router
# reads a halo as a blockage on every layer, which sent nets and clock branches around
# the key SRAMs instead of over them on M5 and M6.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
}

# CLOCK LEAF SPLIT
# The loads of a net are its registers' clock pins and the tree builder's dummy loads
# (clkload*); a net with any other load is no leaf.
proc clock_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(ASYNC_)?S?DFF|^SDF|^DHL|^DLL} [$master getName]]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc split_clock_leaves {span buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span * $dbu}]
  set nets {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(ASYNC_)?S?DFF|^SDF|^DHL|^DLL} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      lappend nets $net
    }
  }
  set split 0
  set added 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [clock_leaf_loads $net]
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $limit &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
      continue
    }
    # Groups within half the span of a seed; seeds farthest from the driver first.
    lassign [$driver getAvgXY] found driver_x driver_y
    set left $points
    set groups {}
    while {[llength $left] > 0} {
      set far -1
      foreach point $left {
        set distance [expr {abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y)}]
        if {$distance > $far} {
          set far $distance
          set seed $point
        }
      }
      set group {}
      set rest {}
      foreach point $left {
        if {abs([lindex $point 1] - [lindex $seed 1]) <= $limit / 2 &&
            abs([lindex $point 2] - [lindex $seed 2]) <= $limit / 2} {
          lappend group $point
        } else {
          lappend rest $point
        }
      }
      lappend groups $group
      set left $rest
    }
    incr split
    set net_name [$net getName]
    foreach group $groups {
      set x 0.0
      set y 0.0
      set pins {}
      foreach point $group {
        set inst [[lindex $point 0] getInst]
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
        set mterm [[[lindex $point 0] getMTerm] getName]
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $mterm"]
      }
      set x [expr {$x / [llength $group] / $dbu}]
      set y [expr {$y / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name clkleaf_$added -net_name clkleaf_${added}_net
      incr added
    }
  }
  puts "Clock leaves split: $split nets, $added buffers"
}

# CLOCK GATE CLONES
# The tree builder hangs each clock gate on the macros' tree and builds the gate's own subtree
# below it, so a gate of many registers is clocked as early as its subtree is deep. In M33's
# tree the line buffers' and MAC cache's gates of 128 to 528 registers were clocked at 238 ps
# against the registers' mean of 439 ps at SS, which cost their enables up to 300 ps of
# setup (-160.2 ps), and the subtrees' unequal depths spread the registers over 110 ps,
# which left 7,022 hold misses, most on the scan inputs. A level may set clock_gate_sinks:
# the registers of a gate with more are split by location into groups of at most that many,
# by halving the group along its longer side, and each group gets a copy of the gate at its
# centre, on the same clock, enable and test enable nets, whose enables are then buffered.
# The capture gates are not copied: their enables come straight from a pin with a fixed
# budget, and on a spread placement the setup repair spent 30 minutes on its first endpoint,
# the enable of the AXI read data gate's 32 copies (RSZ-2021), before it was stopped (P1).
proc clock_gate_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_gate_groups [lrange $sorted $half end] $limit]]
}

proc clone_clock_gates {limit} {
  global capture_gates
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set captured 0
    foreach pattern [expr {[info exists capture_gates] ? $capture_gates : {}}] {
      if {[string match $pattern [$inst getName]]} {
        set captured 1
      }
    }
    if {!$captured} {
      lappend gates $inst
    }
  }
  set cloned 0
  set added 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] <= $limit} {
      continue
    }
    incr cloned
    set groups [clock_gate_groups $points $limit]
    set master [$gate getMaster]
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group])}]
      if {$index == 0} {
        # The gate itself keeps the first group and moves to its centre.
        $gate setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        foreach mterm {CLK ENA SE} {
          set source [[$gate findITerm $mterm] getNet]
          if {$source ne "NULL"} {
            [$copy findITerm $mterm] connect $source
          }
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr added
      }
      incr index
    }
  }
  puts "Clock gates copied: $cloned gates, $added copies"
}

# CLOCK TREE
# Inverters on the clock are cloned next to their registers first, so that the tree
# builder sees plain buffered nets. The tree is built of LVT buffers: the 5% derate acts
# on the whole insertion delay, and every picosecond of it narrows the window that the
# port budgets leave between setup and hold at a port's register.
# Leaves drive at most 12 sinks within 40 um from a BUFx8 or larger: with up to 20 sinks from
# BUFx4 upwards, 25 clock pins of the routed lane (run L15) switched in up to 76.9 ps at the
# typical corner, against sign-off's 60 ps.
load_routing_settings
if {$clock_gate_sinks > 0} {
  clone_clock_gates $clock_gate_sinks
  detailed_placement
  # The enable nets now reach every copy, and are buffered before the tree.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
}
repair_clock_inverters
set clock_buffers [lmap size {8 12} {format "BUFx%d_ASAP7_75t_L" $size}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers
detailed_placement

# LONG CLOCK WIRES
# A level may bound the length of the tree's wires (clock_max_wire_um). Repeaters go on
# every longer wire, after the tree has been balanced, and they are LVT like the tree. In
# the lane, branch buffers east of the key SRAM pair fed leaf buffers west of it over up to
# 115 um of routed wire, and 12 leaf buffer inputs switched in up to 99.7 ps at SS (L16).
load_routing_settings
if {$clock_max_wire_um > 0} {
  set other_flavours {}
  foreach vt $vt_list {
    if {$vt ne "LVT"} {
      lappend other_flavours *_ASAP7_75t_[vt_tag $vt]
    }
  }
  set_dont_use [get_lib_cells $other_flavours]
  repair_clock_nets -max_wire_length $clock_max_wire_um
  # Repeaters go on the straight line between pins, which at a top crosses the partitions.
  if {[llength $partitions] > 0} {
    move_off_macros
  }
  unset_dont_use [get_lib_cells $other_flavours]
  set_dont_use $::dont_use
  detailed_placement
}

# LONG CLOCK LEAVES
# The tree builder clusters the registers of large clock nets, but leaves a small gated net
# as a star over its registers' region. At the top, gated nets of a few registers spread
# along a lane's edge were left as one star of up to 116 um, and 428 clock pins switched in
# up to 226.9 ps at the typical corner (T18). A level may set clock_leaf_span_um: the loads
# of a leaf net whose region is wider or taller than that are split into groups within half
# of it, each behind a buffer at its centre. On T19's placement this split 238 nets with
# 742 buffers, took the clock pins over 75 ps at SS from 603 to 112 (worst 238.8 ps to
# 131.2 ps) and moved the registers' mean insertion by 8 ps. Buffering every clock wire
# over 40 um instead (repair_clock_nets) also cleared the slew, but after the tree had been
# balanced, and the setup skew that the tree reports grew from 543 ps to 647 ps.
if {$clock_leaf_span_um > 0} {
  split_clock_leaves $clock_leaf_span_um BUFx8_ASAP7_75t_L
  detailed_placement
}
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC places port delays at the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
apply_constraints
set balanced [info exists clock_balance_step_ps]
if {$balanced} {
  balance_clock_tree $partitions $partition_clock_pin SS BUFx4_ASAP7_75t_L $clock_balance_step_ps \
    $clock_balance_tolerance_ps $clock_balance_rounds
}
if {!$balanced && [info exists partition_clock_pin]} {
  delay_partition_clocks $partitions $partition_clock_pin SS BUFx4_ASAP7_75t_L 16.0
}
if {!$balanced && [info exists capture_gates] && [llength $capture_gates] > 0} {
  delay_capture_gates $capture_gates SS BUFx4_ASAP7_75t_L 16.0
}
if {$balanced || [info exists partition_clock_pin] || ([info exists capture_gates] && [llength $capture_gates] > 0)} {
  detailed_placement
  estimate_parasitics -placement
  # The registers' mean moved with the delayed branches, and the port delays follow it.
  apply_constraints
}
report_clock_skew -digits 1
puts [format "Setup after the tree: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold after the tree: WNS %.1f ps" [worst_slack -min]]

# TIMING REPAIR
# Hold is repaired at both corners with 10 ps over the SDC's uncertainty, which leaves room
# for the routed parasitics and for the flat timing of the partitions inside the top.
load_routing_settings
if {$repair_design_after_tree} {
  repair_design -slew_margin 20 -cap_margin 20
}
if {$repair_timing_after_tree} {
  # A balanced tree is kept out of the setup repair. In T23's first tree stage the setup
  # repair swapped 24 of the tree builder's delay buffers to SLVT, all on the branch above the
  # distributor's head gate, and the head registers then stood 80 ps before the registers'
  # mean (T21's stage swapped 40).
  if {$balanced} {
    set tree_cells [get_cells [clock_tree_cells]]
    set_dont_touch $tree_cells
    puts "Tree cells kept out of the repair: [llength $tree_cells]"
  }
  set removal [expr {$keep_repeaters_in_setup_repair ? {-skip_buffer_removal} : {}}]
  if {$setup_repair_after_tree} {
    repair_timing -setup -repair_tns 100 -max_utilization 90 {*}$removal
  } else {
    puts "Setup repair after the tree: skipped (flow/$level/routing.tcl)"
  }
  if {$balanced} {
    unset_dont_touch $tree_cells
  }
  # The buffer cap ends the hold repair with an error (RSZ-0060). At the top, against the MAC
  # partition's finished view, 5,330 endpoints missed hold after the tree and the cap was
  # reached at 6,418 buffers (run T18): the stage keeps those buffers and goes on, and the
  # misses stand in the later reports.
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent -max_utilization 90} message]} {
    puts "Hold repair stopped: $message"
    puts [format "Hold after the repair: WNS %.1f ps" [worst_slack -min]]
  }
  limit_flavour_share SL $slvt_cap
} else {
  puts "Timing repair after the tree: skipped (flow/$level/routing.tcl)"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage cts [expr {[clock seconds] - $start}]
