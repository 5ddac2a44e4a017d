source flow/lib/common.tcl
source flow/lib/report.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage 5_eco {SS FF}

# FILL
# Plain fill only, of every flavour, since the placer fills each gap with its neighbours'
# flavour. Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt $vt_list {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL DATABASE
save_stage final
write_def $build/final.def
set physical_only {}
foreach pattern {FILLER* TAPCELL* DECAP*} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# EXTRACTION
# One rule set serves every corner in this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
report_stage final [expr {[clock seconds] - $start}]
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    > $reports/final_hold_$corner.txt
}

# GDS
# The SRAMs have no layout in this kit and stay empty cells in the stream.
set lefs [concat $tech_lef [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs [macro_lef $macro]
}
set gds_files [lmap vt $vt_list {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir [vt_tag $vt]}]
foreach partition $partitions {
  lappend lefs $flow_build/$partition/abstract/$partition.lef
  lappend gds_files $flow_build/$partition/final.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r flow/lib/image.py -rd def_file=$build/final.def \
  -rd image_file=$build/$level.final.png -rd lef_files=$lefs
