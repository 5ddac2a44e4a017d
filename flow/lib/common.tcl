set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

source flow/lib/platform.tcl
source flow/$level/setup.tcl
source $platform_dir/liberty_suppressions.tcl

# VIEWS
# Hardened partitions enter the top by the views that their own abstract stage wrote.
proc read_views {{corners SS}} {
  global tech_lef vt_list macros partitions flow_build
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach partition $partitions {
    read_lef $flow_build/$partition/abstract/$partition.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [cell_libs $corner $vt_list] {
      read_liberty {*}$option $lib
    }
    foreach macro $macros {
      read_liberty {*}$option [macro_lib $macro]
    }
    foreach partition $partitions {
      read_liberty {*}$option $flow_build/$partition/abstract/$partition.$corner.lib
    }
  }
}

# CONSTRAINTS
# Any warning while the SDC is read (an object that matches nothing) stops the run.
proc sdc_file {mode} {
  global level
  return constraints/$level.$mode.sdc
}

proc read_constraints {{mode func}} {
  set sdc [sdc_file $mode]
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
  if {$warnings > 0} {
    utl::error FLW 1 "$sdc: $warnings warnings while reading the constraints"
  }
  puts "Constraints: $sdc"
}

proc set_parasitic_estimates {} {
  global platform_dir level
  source $platform_dir/setRC.tcl
  if {[file exists flow/$level/clock.tcl]} {
    source flow/$level/clock.tcl
  }
}

# DATABASES
proc load_stage {stage {corners SS}} {
  global build
  read_views $corners
  read_db $build/$stage.odb
  apply_constraints
  set_parasitic_estimates
  set_dont_use $::dont_use
}

# The scan enable is left free so that repair buffers its net and times the shift paths
# too; a constant would also stop the clock at every ICG in shift mode. Its own paths are
# judged in shift mode at 10 ns, so they are false here. Once ::clock_tree_built is set,
# the SDC's port delays follow the tree's mean arrival and the clocks are propagated.
proc apply_constraints {} {
  read_constraints
  unset_case_analysis [get_ports $::scan_enable]
  set_false_path -from [get_ports $::scan_enable]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# QUERIES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro with its lower left corner at x y (um), fix it there and give it a halo
# on every side (um); the taps' row cuts reach beyond the halo.
proc place_macro_at {inst x y orientation {halo 0}} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  lassign [track_offset $inst] shift_x shift_y
  set x [expr {$x + $shift_x}]
  set y [expr {$y + $shift_y}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  if {$halo > 0} {
    set side [ord::microns_to_dbu $halo]
    odb::dbBox_create $inst $side $side $side $side
  }
  puts [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# The shift (um, up and right, under one pitch) that puts the centres of a macro's M4 and
# M5 pins on the M4 and M5 tracks. Pins off the tracks, as a mirrored SRAM's are, leave
# the detailed router without an access point (DRT-0255).
proc track_offset {inst} {
  set pitch 0.048
  set offset 0.012
  set shifts {}
  foreach axis {x y} layers {{M5 M4} {M4}} {
    set shift ""
    foreach layer $layers {
      foreach iterm [$inst getITerms] {
        if {$shift ne "" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set found 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer} {
              set found 1
            }
          }
        }
        if {!$found} {
          continue
        }
        set box [$iterm getBBox]
        set centre [ord::dbu_to_microns [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        set phase [expr {fmod($centre - $offset, $pitch)}]
        if {$phase < 0} {
          set phase [expr {$phase + $pitch}]
        }
        set shift [expr {$phase < 1e-6 || $pitch - $phase < 1e-6 ? 0.0 : $pitch - $phase}]
      }
    }
    lappend shifts [expr {$shift eq "" ? 0.0 : round($shift * 1000) / 1000.0}]
  }
  return $shifts
}

# A partition is one row of the top, row_height tall and die_width wide (both from the
# outline), with its core inset by 20 sites and two rows. Returns the core as
# {x y width height}.
proc initialize_partition {die_width row_height} {
  global site platform_dir partition_margin_x partition_margin_y
  set core_width [expr {$die_width - 2 * $partition_margin_x}]
  set core_height [round_down [expr {$row_height - 2 * $partition_margin_y}] 0.27]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $row_height] \
    -core_area [list $partition_margin_x $partition_margin_y \
      [expr {$partition_margin_x + $core_width}] [expr {$partition_margin_y + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $row_height $core_width $core_height]
  return [list $partition_margin_x $partition_margin_y $core_width $core_height]
}
