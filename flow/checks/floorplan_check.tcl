set level $::env(LEVEL)
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set database $flow_build/$level/$stage.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}

# TARGETS
set utilization_target [dict create crypto_lane 0.46 mac_partition 0.52]
# The core is sized from the synthesized area and a growth factor taken from an earlier
# routed layout, so the final figure moves by a few percent of the cell area from one netlist
# to the next. Three points (6% of the cell area at 46%) allow that and still catch a core
# sized for another target or a growth factor that is out of date.
set utilization_tolerance 0.03
set channel_limit 12.0
set logic_density 0.05                             ;# share of cells that makes a wider gap logic area
set hold_limit 0.10                                ;# hold repair cells, share of the cell area
set hold_patterns {hold* eco_hold*}               ;# names of repair_timing -hold's cells, and the ECO's
set top_layer [dict create crypto_lane M6 mac_partition M6 write_engine M7]
set chain_limit 500
set slvt_limit 0.28                                ;# share of cells, physical-only cells left out
set reset_ports [dict create crypto_lane {} mac_partition {} write_engine {rst_core_n rst_pt_n}]
set partition_masters {crypto_lane mac_partition}

# Pin edges by port pattern. The lane's edges are those of its R0 copy (u_lane0, inner edge east).
set pin_edges [dict create \
  write_engine {
    north {in_* cpl_* clk_core rst_core_n rst_pt_n scan_en scan_in* scan_out*}
    south {m_axi_*}
    west {pt_in_* clk_pt}
    east {pt_out_*}
  } \
  crypto_lane {
    east {line_* ct_* mac_* clk_core rst_n scan_en scan_in* scan_out*}
  } \
  mac_partition {
    north {hint_* flush_* cpl_* clk_core scan_en scan_in* scan_out*}
    south {m_axi_* rst_n}
  }]

# Partition copies at the top: orientation, and the edge of the copy that each link faces.
# West copies of the lane stand in R0 and east copies in MY, so that the inner edge of
# every copy faces the distributor and u_mac.
set partition_plan {
  u_lane0 {R0 {line_* east ct_* east mac_* east}}
  u_lane1 {MY {line_* west ct_* west mac_* west}}
  u_lane2 {R0 {line_* east ct_* east mac_* east}}
  u_lane3 {MY {line_* west ct_* west mac_* west}}
  u_mac {R0 {hint_* north flush_* north cpl_* north m_axi_* south}}
}

# Lane links at the MAC partition arrive by lane: 0 and 1 from the north, 2 across the west channel, 3 across the east.
set lane_link_edges {north north west east}
set lane_link_buses {ct_valid ct_ready ct_data ct_last ct_addr ct_domain mac_valid mac_ready mac_line_addr mac_slot mac_value mac_domain}

# RESULTS
set failures 0
proc result {item ok text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $item $text]
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Taps, fillers and decaps carry no logic. They are left out of the SLVT share, the hold
# share and the logic area between macros.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# DATABASE
if {![file exists $database]} {
  result database 0 "$database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
interp create settings
settings eval [list cd [pwd]]
if {[catch {settings eval [list source flow/$level/setup.tcl]} message]} {
  result settings 0 "flow/$level/setup.tcl could not be read: $message"
}
proc setting {name} {
  if {[settings eval [list info exists $name]]} {
    return [settings eval [list set $name]]
  }
  return ""
}

# INSTANCES
set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] in $partition_masters} {
      lappend partitions $inst
    }
  } elseif {![$master isPad] && ![$master isCover]} {
    lappend cells $inst
  }
}

# UTILIZATION
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  set flow_value [setting utilization]
  result utilization [expr {$flow_value ne "" && abs($flow_value - $target) < 1e-6}] \
    "flow setting is [expr {$flow_value eq "" ? "missing" : $flow_value}], target $target"

  # Fillers of the final layout take the free sites and are left out.
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set measured [expr {$cell_area / ($core_area - $macro_area)}]
  set figure [format "%.3f (%.0f um2 of cells over %.0f um2 of core less macros), target %.2f +- %.2f" \
    $measured $cell_area [expr {$core_area - $macro_area}] $target $utilization_tolerance]

  # The target holds for the finished layout. The core is sized for the routed cell area, so
  # before the clock tree and hold repair the figure is only reported.
  if {$stage eq "final"} {
    result utilization [expr {abs($measured - $target) <= $utilization_tolerance}] "final $figure"
  } else {
    puts "NOTE  utilization    $stage $figure, judged on the final layout"
  }
}

# OUTLINE
if {$level eq "write_engine"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($ratio - 2.0) <= 0.02}] [format "die %.1f x %.1f um, width over height %.3f" \
    [microns [$die dx]] [microns [$die dy]] $ratio]

  set flow_channel [setting channel]
  result channels [expr {$flow_channel ne "" && $flow_channel <= $channel_limit}] \
    "flow setting is [expr {$flow_channel eq "" ? "missing" : $flow_channel}], limit $channel_limit um"

  result channels [expr {[llength $partitions] == 5}] "[llength $partitions] partition instances, 5 expected"
}

# CHANNELS
# A gap between two facing macros that holds no other macro is measured. Between two
# partitions it is a channel of the top and must be at most the limit. A gap beside an SRAM
# may be wider if it is logic area, such as the distributor area between the staging SRAMs
# and the lanes. A gap that the placer left nearly empty is a channel all the same.
proc cell_area_in {x0 y0 x1 y1} {
  global cells
  set area 0.0
  foreach cell $cells {
    if {[physical_only [$cell getMaster]]} continue
    set box [$cell getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [microns $dx] * [microns $dy]}]
    }
  }
  return $area
}

set gaps 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set x_overlap [expr {min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin])}]
    set y_overlap [expr {min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin])}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      result channels 0 "[$a getName] overlaps [$b getName]"
      continue
    }
    if {$x_overlap > 0} {
      set gap [expr {-$y_overlap}]
      set between [list [expr {max([$boxa xMin], [$boxb xMin])}] [expr {min([$boxa yMax], [$boxb yMax])}] \
                        [expr {min([$boxa xMax], [$boxb xMax])}] [expr {max([$boxa yMin], [$boxb yMin])}]]
    } elseif {$y_overlap > 0} {
      set gap [expr {-$x_overlap}]
      set between [list [expr {min([$boxa xMax], [$boxb xMax])}] [expr {max([$boxa yMin], [$boxb yMin])}] \
                        [expr {max([$boxa xMin], [$boxb xMin])}] [expr {min([$boxa yMax], [$boxb yMax])}]]
    } else {
      continue
    }
    lassign $between x0 y0 x1 y1
    set blocked 0
    foreach other $macros {
      if {$other eq $a || $other eq $b} continue
      set box [$other getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set blocked 1
      }
    }
    if {$blocked} continue
    incr gaps
    set width [microns $gap]
    set pair [format "%s to %s: %.2f um" [$a getName] [$b getName] $width]
    if {$a in $partitions && $b in $partitions} {
      result channels [expr {$width <= $channel_limit}] "$pair between partitions, limit $channel_limit um"
    } elseif {$width <= $channel_limit} {
      result channels 1 "$pair, limit $channel_limit um"
    } else {
      set gap_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
      set density [expr {[cell_area_in $x0 $y0 $x1 $y1] / $gap_area}]
      result channels [expr {$density >= $logic_density}] [format "%s, logic area with %.0f%% cells (at least %.0f%%)" \
        $pair [expr {100 * $density}] [expr {100 * $logic_density}]]
    }
  }
}
if {[llength $macros] > 1 && $gaps == 0} {
  result channels 0 "[llength $macros] macros and no gap between facing macros"
}

# PARTITION COPIES
# Each pin of a copy is judged by the edge of the copy's outline that it is nearest to.
proc instance_edge {inst iterm} {
  set outline [$inst getBBox]
  set box [$iterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  set nearest ""
  dict for {edge distance} $distances {
    if {$nearest eq "" || $distance < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

if {$level eq "write_engine"} {
  dict for {name plan} $partition_plan {
    lassign $plan orientation edges
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result partitions 0 "$name is missing"
      continue
    }
    result orientation [expr {[$inst getOrient] eq $orientation}] "$name in [$inst getOrient], planned $orientation"
    set checked 0
    set misplaced {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      foreach {pattern edge} $edges {
        if {[string match $pattern $pin]} {
          incr checked
          set actual [instance_edge $inst $iterm]
          if {$actual ne $edge} {
            lappend misplaced "$pin on $actual, wanted $edge"
          }
          break
        }
      }
    }
    result pin-edges [expr {$checked > 0 && [llength $misplaced] == 0}] \
      "$name: [expr {$checked - [llength $misplaced]}] of $checked link pins on their planned edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"
  }

  # u_mac takes each lane's links on the edge that faces that lane.
  set mac [$block findInst u_mac]
  if {$mac ne "NULL"} {
    set mac_box [$mac getBBox]
    foreach {lane edge} {u_lane0 north u_lane1 north u_lane2 west u_lane3 east} {
      set inst [$block findInst $lane]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      switch $edge {
        north {set faces [expr {[$box yMin] >= [$mac_box yMax]}]}
        west {set faces [expr {[$box xMax] <= [$mac_box xMin] && [$box yMin] < [$mac_box yMax] && [$box yMax] > [$mac_box yMin]}]}
        east {set faces [expr {[$box xMin] >= [$mac_box xMax] && [$box yMin] < [$mac_box yMax] && [$box yMax] > [$mac_box yMin]}]}
      }
      result pin-edges $faces "$lane lies beyond the $edge edge of u_mac, where its links enter"
    }
  }
}

# MACROS
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  result orientation [expr {$orientation in {R0 MY}}] "$name ([[$inst getMaster] getName]) in $orientation"

  if {[string match fakeram* [[$inst getMaster] getName]]} {
    # The flow removes the halos at the clock tree, since the global router reads them as
    # blockages. A halo must give at least the planned 2 um on every side, and no cell may
    # stand within those 2 um. A wider side only steers global placement (the MAC partition's
    # SRAMs have 4 um on their east side), and the rows beside it are cut at 2.16 um.
    set planned [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
      if {$stage in {1_floorplan 2_power 3_place}} {
        result keep-out 0 "$name has no halo"
        continue
      }
      set sides [list $planned $planned $planned $planned]
    } else {
      set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    set present 1
    foreach side $sides {
      if {$side < $planned} {
        set present 0
      }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $planned}]
    set y0 [expr {[$box yMin] - $planned}]
    set x1 [expr {[$box xMax] + $planned}]
    set y1 [expr {[$box yMax] + $planned}]
    set intruders 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
      }
    }
    result keep-out [expr {$present && $intruders == 0}] [format "%s halo %s um, %d cells within 2 um" \
      $name [join [lmap side $sides {format %.2f [microns $side]}] /] $intruders]
  }
}

# THRESHOLD FLAVOURS
set logic_cells 0
set slvt_cells 0
set logic_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  incr logic_cells
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
result flavours [expr {$logic_cells > 0 && $slvt_cells <= $slvt_limit * $logic_cells}] \
  [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt_cells $logic_cells \
    [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0}] [expr {100 * $slvt_limit}]]

# HOLD REPAIR
# repair_timing -hold names every buffer and delay cell that it inserts hold<N>; the ECO
# prefixes its own with eco_.
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  foreach pattern $hold_patterns {
    if {[string match $pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      dict incr hold_masters [$master getName]
      break
    }
  }
}
set hold_share [expr {$logic_area > 0 ? $hold_area / $logic_area : 1.0}]
set kinds [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 7]
result hold-buffers [expr {$logic_area > 0 && $hold_share < $hold_limit}] \
  [format "%d hold cells, %.1f of %.1f um2 of cell area (%.2f%%), limit %.0f%%%s" $hold_cells $hold_area $logic_area \
    [expr {100 * $hold_share}] [expr {100 * $hold_limit}] [expr {$hold_cells ? " ([join $kinds { }])" : ""}]]

# PIN EDGES
proc edge_of {bterm} {
  global die dbu
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  dict for {edge distance} $distances {
    if {$nearest eq "" || $distance < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  if {[dict get $distances $nearest] > $dbu} {
    return inside
  }
  return $nearest
}

proc bus_of {name} {
  regsub {\[\d+\]$} $name "" bus
  return $bus
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set wanted [dict create]
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  dict incr bus_width [bus_of [$bterm getName]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bus [bus_of $name]
  if {$level eq "mac_partition" && $bus in $lane_link_buses} {
    set lane [expr {[bit_of $name] / ([dict get $bus_width $bus] / 4)}]
    dict set wanted $name [lindex $lane_link_edges $lane]
    continue
  }
  dict for {edge patterns} [dict get $pin_edges $level] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![dict exists $wanted $name]} {
        dict set wanted $name $edge
      }
    }
  }
}
set misplaced {}
dict for {name edge} $wanted {
  set actual [edge_of [$block findBTerm $name]]
  if {$actual ne $edge} {
    lappend misplaced "$name on $actual, wanted $edge"
  }
}
result pin-edges [expr {[llength $misplaced] == 0}] \
  "[expr {[dict size $wanted] - [llength $misplaced]}] of [dict size $wanted] ports on their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {; }]" : ""}]"

# ROUTING LAYERS
set limit [dict get $top_layer $level]
set flow_layer [setting max_route_layer]
result layers [expr {$flow_layer eq $limit}] "flow routes up to [expr {$flow_layer eq "" ? "(missing)" : $flow_layer}], limit $limit"
set highest [[[ord::get_db] getTech] findLayer $limit]
set limit_level [$highest getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        lappend above "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set above [lsort -unique $above]
result layers [expr {[llength $above] == 0}] \
  "[llength $above] pins or straps above $limit[expr {[llength $above] ? ": [join [lrange $above 0 4] {; }]" : ""}]"

# SCAN FLOPS
proc is_flop {master} {
  return [regexp {^(ASYNC_)?DFF|^SDF} [$master getName]]
}
proc is_scan {master} {
  return [string match SDF* [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The driver of a net behind repeaters: {port NAME}, {term ITERM} or {}.
proc driver_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list term $driver]
    }
    set net [[input_term $inst] getNet]
  }
  return {}
}

# The loads of a net beyond repeaters: instance terms and output port names.
proc loads_of {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend pending [[output_term $inst] getNet]
      } else {
        lappend loads [list term $iterm]
      }
    }
  }
  return $loads
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[is_scan $master]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

# Reset synchronizer stages: a plain flop fed by a reset port, and a plain flop fed by such a flop.
set first_stages {}
foreach flop $plain_flops {
  set source [driver_of [[$flop findITerm D] getNet]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in [dict get $reset_ports $level]} {
    lappend first_stages $flop
  }
}
set unscanned {}
foreach flop $plain_flops {
  if {$flop in $first_stages} continue
  set source [driver_of [[$flop findITerm D] getNet]]
  if {[lindex $source 0] eq "term" && [[lindex $source 1] getInst] in $first_stages} continue
  lappend unscanned [$flop getName]
}
result scan-flops [expr {[llength $scan_flops] > 0 && [llength $unscanned] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain of which [llength $unscanned] are no synchronizer stage[expr {[llength $unscanned] ? ": [join [lrange $unscanned 0 4] {, }]" : ""}]"

# SCAN CHAINS
# The top's tree balances its registers against the partitions' insertion with a chain of
# some fifty delay buffers (run T15), so the trace allows 1,000 stages.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[input_term $driver] getNet]
    }
  }
  return ""
}

set chained [dict create]
set chain_count 0
set partition_chains 0
set longest 0
set scan_inputs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set scan_inputs $chain $bterm
  }
}
foreach chain [lsort -integer [dict keys $scan_inputs]] {
  set out_name "scan_out\[$chain\]"
  set net [[dict get $scan_inputs $chain] getNet]
  set length 0
  set clocks {}
  set ending ""
  while {$ending eq ""} {
    set next {}
    set reaches_out 0
    set into_partition 0
    foreach load [loads_of $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {$object eq $out_name} {
          set reaches_out 1
        }
        continue
      }
      set inst [$object getInst]
      if {[[$inst getMaster] getName] in $partition_masters} {
        set into_partition 1
      } elseif {[is_scan [$inst getMaster]] && [[$object getMTerm] getName] eq "SI"} {
        lappend next $inst
      }
    }
    if {$into_partition && $length == 0} {
      set ending partition
    } elseif {[llength $next] == 1 && ![dict exists $chained [[lindex $next 0] getName]]} {
      set flop [lindex $next 0]
      dict set chained [$flop getName] $chain
      lappend clocks [clock_port $flop]
      incr length
      set output [$flop findITerm QN]
      if {$output eq "NULL"} {
        set output [$flop findITerm Q]
      }
      set net [$output getNet]
    } elseif {[llength $next] == 0 && $reaches_out} {
      set ending port
    } elseif {[llength $next] > 1} {
      set ending "fork into [llength $next] scan inputs"
    } elseif {$length == 0} {
      set ending "not stitched, scan_in\[$chain\] reaches no scan flop"
    } else {
      set ending "break after $length flops"
    }
  }
  if {$ending eq "partition"} {
    incr partition_chains
    continue
  }
  if {$ending eq "port"} {
    incr chain_count
  }
  set longest [expr {max($longest, $length)}]
  set clocks [lsort -unique $clocks]
  result scan-chains [expr {$ending eq "port" && $length > 0 && $length <= $chain_limit && [llength $clocks] == 1}] \
    "chain $chain: $length flops on [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}], [expr {$ending eq "port" ? "ends at $out_name" : $ending}]"
}
set flow_chains [setting scan_chains]
if {$flow_chains eq ""} {
  set flow_chains 0
  foreach {clock count} [setting scan_chains_per_clock] {
    incr flow_chains $count
  }
}
result scan-chains [expr {$chain_count == $flow_chains && $chain_count > 0}] \
  "$chain_count whole chains at this level (flow plans $flow_chains), $partition_chains handed to partitions, longest $longest flops"
result scan-chains [expr {[dict size $chained] == [llength $scan_flops]}] \
  "[dict size $chained] of [llength $scan_flops] scan flops are on a chain"

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAIL $level: $failures failed items in $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level: $database"
