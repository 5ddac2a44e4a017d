# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavours in order of preference. Synthesis maps to the first alone, which also
# gives flops, taps and ties; placement repair may swap to the others by slack.
set vt_list {RVT LVT SLVT}
set synth_vts [lrange $vt_list 0 0]
set slvt_limit 0.28                        ;# the specification's share of cells
set slvt_cap 0.26                          ;# kept at placement, so that later repair has room

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc cell_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    set codes [dict get {SS {SS 211120 220122 220123} TT {TT 211120 220122 220123} FF {FF 211120 220122 220123}} $corner]
    lassign $codes c comb buf seq
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${c}_nldm_${comb}.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${c}_nldm_${buf}.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${c}_nldm_${comb}.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${c}_nldm_${comb}.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${c}_nldm_${seq}.lib
  }
  return $libs
}

proc cell_lefs {vts} {
  global lef_dir
  set lefs {}
  foreach vt $vts {
    lappend lefs $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# The macro views are typical only; the same Liberty serves every corner.
proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

proc macro_lef {name} {
  global lef_dir
  return $lef_dir/$name.lef
}

# Every SRAM of the design; the top reads them all, since its partitions refer to them.
set kit_macros {fakeram_256x128 fakeram7_64x256}

# CELL CHOICES
set primary [vt_tag [lindex $vt_list 0]]
set tie_high [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low [list TIELOx1_ASAP7_75t_$primary L]
set tap_cell TAPCELL_ASAP7_75t_$primary
set scan_flop SDFHx1_ASAP7_75t_$primary
set clock_gate_cell ICGx1_ASAP7_75t_$primary

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH after the floorplan.
# Scan flops and clock gates enter by the flow only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Round a length up to a whole number of steps.
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc round_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
