# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TYPICAL-ONLY MACROS
# The fakeram views exist at the typical corner alone, so their delays carry twice the cell derate.
foreach macro $typical_only_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TRANSITION
# Clock paths are held to 75 ps now, so that the tree frozen for the later ECO already meets it.
set_max_transition 100 [current_design]
set_max_transition 75 -clock_path [all_clocks]
