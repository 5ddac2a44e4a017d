# PARTITION MARGINS
# The core of a partition is inset by 20 sites on either side and two rows at top and bottom.
set partition_margin_x [expr {20 * 0.054}]
set partition_margin_y [expr {2 * 0.27}]

# SYNTHESIZED AREAS
proc level_settings {level} {
  set settings [interp create]
  $settings eval [list cd [pwd]]
  $settings eval [list source flow/$level/setup.tcl]
  set values [dict create]
  foreach name {utilization placement_growth channel south_strip row_height} {
    if {[$settings eval [list info exists $name]]} {
      dict set values $name [$settings eval [list set $name]]
    }
  }
  interp delete $settings
  return $values
}

proc lef_size {master} {
  set handle [open [macro_lef $master]]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    utl::error FLW 51 "no SIZE in the LEF of $master"
  }
  return [list $width $height]
}

# Standard cell area of a level's netlist and the area of its SRAMs, in um2.
proc synthesized_area {level} {
  global flow_build kit_macros
  set file $flow_build/$level/synth_cells.txt
  if {![file exists $file]} {
    utl::error FLW 50 "$file is missing: the outline needs every level synthesized"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "Chip area for module '\\\\?$level': (\[0-9.eE+-\]+)" $text -> cell_area]} {
    utl::error FLW 52 "$file gives no area for $level"
  }
  set macro_area 0.0
  foreach master $kit_macros {
    if {[regexp -line "^\\s*(\\d+)\\s+\\S+\\s+$master\$" $text -> count]} {
      lassign [lef_size $master] width height
      set macro_area [expr {$macro_area + $count * $width * $height}]
    }
  }
  return [list $cell_area $macro_area]
}

# Area that a level needs for its placed cells at its utilization target, SRAMs included.
proc placement_area {level} {
  set settings [level_settings $level]
  lassign [synthesized_area $level] cell_area macro_area
  set growth [dict get $settings placement_growth]
  set utilization [dict get $settings utilization]
  return [expr {$cell_area * $growth / $utilization + $macro_area}]
}

# OUTLINE
# A partition of row height h is as wide as its area needs over its core height, and no
# wider than its die area goal allows (a higher utilization where the area needs more).
proc die_area_goal {level} {
  set handle [open signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp {figure = "die_area_um2"[^\n]*\nmax = ([0-9.]+)} $text -> goal]} {
    utl::error FLW 53 "signoff/$level.limits.toml gives no die area goal"
  }
  return $goal
}

proc partition_width {level area row_height} {
  global partition_margin_x partition_margin_y
  set core_height [round_down [expr {$row_height - 2 * $partition_margin_y}] 0.27]
  set width [expr {[round_up [expr {$area / $core_height}] 0.054] + 2 * $partition_margin_x}]
  set widest [round_down [expr {[die_area_goal $level] / $row_height}] 0.054]
  if {$width > $widest} {
    puts [format "Outline: %s held to %.2f um by its die area goal (%.2f um at its utilization)" $level $widest $width]
    set width $widest
  }
  return $width
}

# Lanes at both ends of two rows, u_mac under the distributor, 12 um channels, a middle
# channel between the rows and the south strip under them. The row height is the one at
# which the die is twice as wide as tall, unless the top's settings fix it, and the south
# strip then takes the height that the 2:1 die leaves.
proc plan_outline {} {
  set lane_area [placement_area crypto_lane]
  set mac_area [placement_area mac_partition]
  set distributor_area [placement_area write_engine]
  set top [level_settings write_engine]
  set channel [dict get $top channel]
  set strip [dict get $top south_strip]

  set low 84.0
  set high 400.0
  for {set step 0} {$step < 60} {incr step} {
    set row_height [expr {($low + $high) / 2}]
    set middle_width [expr {max($mac_area, $distributor_area) / $row_height}]
    set width [expr {2 * $lane_area / $row_height + $middle_width + 2 * $channel}]
    set height [expr {2 * $row_height + $channel + $strip}]
    if {$width > 2 * $height} {
      set low $row_height
    } else {
      set high $row_height
    }
  }
  set row_height [round_up $row_height 0.27]
  if {[dict exists $top row_height]} {
    set row_height [dict get $top row_height]
  }

  set lane_width [partition_width crypto_lane $lane_area $row_height]
  set mac_width [partition_width mac_partition $mac_area $row_height]
  set distributor_width [round_up [expr {$distributor_area / $row_height}] 0.054]
  if {$distributor_width > $mac_width} {
    set mac_width [partition_width mac_partition $distributor_area $row_height]
  }
  set die_width [expr {2 * $lane_width + $mac_width + 2 * $channel}]
  set die_height [round_up [expr {$die_width / 2}] 0.27]
  if {$die_height < 2 * $row_height + $channel + $strip} {
    utl::error FLW 54 [format "die of %.2f um is too low for two rows of %.2f um, the middle channel and the south strip" $die_height $row_height]
  }
  set outline [dict create row_height $row_height lane_width $lane_width mac_width $mac_width \
    distributor_width $distributor_width die_width $die_width die_height $die_height \
    lane_area $lane_area mac_area $mac_area distributor_area $distributor_area]
  puts [format "Outline: row height %.2f um, lane %.2f um, u_mac %.2f um, distributor %.2f um wide, die %.2f x %.2f um" \
    $row_height $lane_width $mac_width $distributor_width $die_width $die_height]
  puts [format "Outline: areas at target utilization %.0f um2 (lane), %.0f um2 (u_mac), %.0f um2 (distributor)" \
    $lane_area $mac_area $distributor_area]
  return $outline
}
