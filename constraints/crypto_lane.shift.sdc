# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 6 [get_clocks clk_core]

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

# ALL PORTS
set inputs [get_ports -filter "direction == input && name != clk_core && name != scan_en" *]
set outputs [all_outputs]
set_input_delay {*}$core -max 4250 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4250 $outputs
set_output_delay {*}$core -min 0 $outputs

# SCAN ENABLE
# Shift mode leaves scan_en free rather than at 1, so that its distribution is timed and the
# clock passes every clock gate, which OpenSTA stops behind a constant SE. The top's share of
# the shift period ends 6.0 ns after the clock at this pin, which leaves the partition 3.7 ns.
# The top's tree delivers it no earlier than 40 ps after the clock, which covers the hold of
# the flops beside the pin.
set_input_delay {*}$core -max 6000 [get_ports scan_en]
set_input_delay {*}$core -min 40 [get_ports scan_en]
