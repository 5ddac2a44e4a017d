# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 6 [get_clocks clk_core]

# MODE
# Functional mode holds scan_en low, which leaves the shift paths to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# MARGINS
set typical_only_macros {fakeram_256x128}
source [file join [file dirname [info script]] common/margins.tcl]

# DRIVERS AND LOADS
# The block's timing views are written with writing_views set, because write_timing_model
# would otherwise fold the input driver into every arc of the view.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# LINE LINK
set line_inputs [get_ports -filter "direction == input" line_*]
set line_outputs [get_ports -filter "direction == output" line_*]
set_input_delay {*}$core -max 750 $line_inputs
set_input_delay {*}$core -min 0 $line_inputs
set_output_delay {*}$core -max 650 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# CIPHERTEXT AND MAC LINKS
set result_inputs [get_ports -filter "direction == input" {ct_* mac_*}]
set result_outputs [get_ports -filter "direction == output" {ct_* mac_*}]
set_input_delay {*}$core -max 750 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 650 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# RESET
# rst_n gets 400 ps, not 250 as in u_mac. The top's reset stage for the lane stands at the
# pin, but the lane keeps the budget of its signed-off layout, made for a wire across the die.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# TEST PORTS
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 750 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 750 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
