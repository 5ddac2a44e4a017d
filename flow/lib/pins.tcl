# Port names matching any of the patterns, buses in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Spans along an edge (dbu) that macros within reach of it cover, with their halos.
proc macro_shadows {edge reach} {
  set die [[ord::get_db_block] getDieArea]
  set shadows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set low_halo 0
    set high_halo 0
    if {$halo ne "NULL"} {
      if {$edge in {north south}} {
        set low_halo [$halo xMin]
        set high_halo [$halo xMax]
      } else {
        set low_halo [$halo yMin]
        set high_halo [$halo yMax]
      }
    }
    switch $edge {
      north {set gap [expr {[$die yMax] - [$box yMax]}]}
      south {set gap [expr {[$box yMin] - [$die yMin]}]}
      east {set gap [expr {[$die xMax] - [$box xMax]}]}
      west {set gap [expr {[$box xMin] - [$die xMin]}]}
    }
    if {$gap > $reach} {
      continue
    }
    if {$edge in {north south}} {
      lappend shadows [list [expr {[$box xMin] - $low_halo}] [expr {[$box xMax] + $high_halo}]]
    } else {
      lappend shadows [list [expr {[$box yMin] - $low_halo}] [expr {[$box yMax] + $high_halo}]]
    }
  }
  return $shadows
}

# Spread ports evenly over a span of one die edge (um along the edge, from the
# south or west end), each on its own track of the layer and clear of the tracks that
# earlier pins took, with a free track on either side of each pin. Tracks in front of
# a macro are skipped, since the port's buffer must sit beside the pin.
proc place_pin_row {names edge layer start end} {
  global used_tracks
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  if {![info exists used_tracks($edge,$layer)]} {
    set used_tracks($edge,$layer) {}
  }
  set shadows [macro_shadows $edge [ord::microns_to_dbu 5.0]]
  set tracks {}
  foreach track [track_positions $layer] {
    set position [ord::dbu_to_microns $track]
    if {$position < $start || $position > $end || $track in $used_tracks($edge,$layer)} {
      continue
    }
    set shaded 0
    foreach shadow $shadows {
      if {$track >= [lindex $shadow 0] && $track <= [lindex $shadow 1]} {
        set shaded 1
      }
    }
    if {!$shaded} {
      lappend tracks $position
    }
  }
  if {[llength $tracks] < $count} {
    utl::error FLW 20 "$count pins do not fit on $layer between $start and $end"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set step [expr {double([llength $tracks]) / $count}]
  set depth [expr {4 * $width}]
  for {set i 0} {$i < $count} {incr i} {
    set along [lindex $tracks [expr {int($i * $step)}]]
    switch $edge {
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width $depth]
      }
      south {
        set location [list $along [ord::dbu_to_microns [$die yMin]]]
        set size [list $width $depth]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list $depth $width]
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set track [ord::microns_to_dbu $along]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    lappend used_tracks($edge,$layer) [expr {$track - $pitch}] $track [expr {$track + $pitch}]
  }
}

proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE" && [$pin getPlacementStatus] ne "UNPLACED"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
