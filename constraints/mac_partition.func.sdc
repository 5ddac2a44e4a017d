# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 6 [get_clocks clk_core]

# MODE
# Functional mode holds scan_en low, which leaves the shift paths to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# MARGINS
set typical_only_macros {fakeram_256x128 fakeram7_64x256}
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

# CIPHERTEXT AND MAC LINKS
set lane_inputs [get_ports -filter "direction == input" {ct_* mac_*}]
set lane_outputs [get_ports -filter "direction == output" {ct_* mac_*}]
set_input_delay {*}$core -max 750 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 650 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# HINT, FLUSH AND COMPLETION LINKS
set top_inputs [get_ports -filter "direction == input" {hint_* flush_* cpl_*}]
set top_outputs [get_ports -filter "direction == output" {hint_* flush_* cpl_*}]
set_input_delay {*}$core -max 750 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 650 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# AXI4 MASTER
# The outputs get 580 ps, not 630, because rst_n gates the AXI valids and readies within
# the cycle and that gate needs 140 ps inside the partition. The top keeps 30 ps for its
# port buffer and the 20 um to its pins.
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 630 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 580 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# RESET
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# TEST PORTS
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 750 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 750 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
