# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 6 [get_clocks clk_core]

create_clock -name clk_pt -period 10000 [get_ports clk_pt]
set_clock_uncertainty -setup 300 [get_clocks clk_pt]
set_clock_uncertainty -hold 6 [get_clocks clk_pt]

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

# CORE PORTS
# Chains 108 to 111 belong to the top's clk_pt flops, all others to clk_core. Shift mode
# leaves scan_en free rather than at 1, so that its distribution is timed and the clock
# passes every clock gate, which OpenSTA stops behind a constant SE. Its 4.0 ns outside the
# engine leave the top 1.9 ns to each partition's scan_en pin, where the partitions take
# it at 6.0 ns.
set core_chains {}
set transmit_chains {}
for {set chain 0} {$chain < 112} {incr chain} {
  if {$chain < 108} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend transmit_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set core_inputs [get_ports -filter "direction == input" [concat in_* cpl_* m_axi_* scan_en $core_chains]]
set core_outputs [get_ports -filter "direction == output" [concat in_* cpl_* m_axi_* $core_chains]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# TRANSMIT PORTS
set transmit_inputs [get_ports -filter "direction == input" [concat pt_in_* $transmit_chains]]
set transmit_outputs [get_ports -filter "direction == output" [concat pt_out_* $transmit_chains]]
set_input_delay {*}$transmit -max 4000 $transmit_inputs
set_input_delay {*}$transmit -min 0 $transmit_inputs
set_output_delay {*}$transmit -max 4000 $transmit_outputs
set_output_delay {*}$transmit -min 0 $transmit_outputs

# RESETS
# rst_core_n is asynchronous and feeds only the first stage of its two-flop synchronizer, so it is bounded to 800 ps there.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer tolerates any arrival time of rst_core_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_pt_n is asynchronous and feeds only the first stage of its two-flop synchronizer, so it is bounded to 800 ps there.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_pt_n]
# The synchronizer tolerates any arrival time of rst_pt_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_pt_n]
