# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 6 [get_clocks clk_core]

create_clock -name clk_pt -period 833.3 [get_ports clk_pt]
set_clock_uncertainty -setup 25 [get_clocks clk_pt]
set_clock_uncertainty -hold 6 [get_clocks clk_pt]

# MODE
# Functional mode holds scan_en low, which leaves the shift paths to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# MARGINS
set typical_only_macros {fakeram7_64x256}
source [file join [file dirname [info script]] common/margins.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set transmit [at_mean_arrival clk_pt]

# INGRESS AND COMPLETION
set ingress_inputs [get_ports -filter "direction == input" {in_* cpl_*}]
set ingress_outputs [get_ports -filter "direction == output" {in_* cpl_*}]
set_input_delay {*}$core -max 400 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 400 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# AXI4 MASTER
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 550 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 550 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# TRANSMIT BUS
set transmit_inputs [get_ports pt_in_*]
set transmit_outputs [get_ports pt_out_*]
set_input_delay {*}$transmit -max 450 $transmit_inputs
set_input_delay {*}$transmit -min 0 $transmit_inputs
set_output_delay {*}$transmit -max 450 $transmit_outputs
set_output_delay {*}$transmit -min 0 $transmit_outputs

# TEST PORTS
# Chains 108 to 111 belong to the top's clk_pt flops, all others to clk_core.
set core_chains {}
set transmit_chains {}
for {set chain 0} {$chain < 112} {incr chain} {
  if {$chain < 108} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend transmit_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set core_test_inputs [get_ports -filter "direction == input" [concat scan_en $core_chains]]
set core_test_outputs [get_ports -filter "direction == output" $core_chains]
set transmit_test_inputs [get_ports -filter "direction == input" $transmit_chains]
set transmit_test_outputs [get_ports -filter "direction == output" $transmit_chains]
set_input_delay {*}$core -max 500 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 500 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$transmit -max 500 $transmit_test_inputs
set_input_delay {*}$transmit -min 0 $transmit_test_inputs
set_output_delay {*}$transmit -max 500 $transmit_test_outputs
set_output_delay {*}$transmit -min 0 $transmit_test_outputs

# RESETS
# rst_core_n is asynchronous and feeds only the first stage of its two-flop synchronizer, so it is bounded to 800 ps there.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer tolerates any arrival time of rst_core_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_pt_n is asynchronous and feeds only the first stage of its two-flop synchronizer, so it is bounded to 800 ps there.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_pt_n]
# The synchronizer tolerates any arrival time of rst_pt_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_pt_n]
