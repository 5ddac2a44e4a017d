# HOLD
# The flow's extraction of T23's routed top read hold within 0.1 ps of sign-off's at FF
# (-37.1 ps at the scan input of line_kind[3]), but the repair times its new nets on placement
# estimates until they are routed, so it keeps 5 ps beyond the SDC's hold uncertainty.
set repair_hold_margin 5
set repair_hold_buffer_percent 16

# The partitions' timing views read hold at their input pins up to 23.3 ps better than flat
# timing did on T23's layouts (scan_in[15] into u_lane0: +16.4 ps at the top, -6.9 ps flat at
# FF), since the views count the clock port's driving cell into every arc. Their input pins
# keep 30 ps.
set repair_partition_hold_margin 30

# SETUP
# Flavour swaps only, which keep every cell's layout and so its wires.
set repair_setup_margin 5

# SLEW
# Signal pins are held to 95 ps and the partitions' clock pins to 65 ps, inside the 100 ps limit
# and the 75 ps clock slew limit, since sign-off's extraction read slew up to 2.4% higher than
# the flow's (run L16).
set repair_slew_target 95
set repair_clock_pin_slew_target 65

# ROUNDS
# The first round times its new nets on placement estimates, and T25's routed layout read 22
# pins over 100 ps where the repair session had read 3 over 95 ps: hold buffers' inputs on the
# nets of distributor registers, transmit bus output buffers and long repeated wires. The
# second round repairs the first round's routed layout with its extracted wires.
#
# Revision B holds every pin to 75 ps, and its ECO may change at most 3% of the cells and
# cannot build the transmit bus again. T26's routed layout, read with its sign-off parasitics at
# SS against 75 ps, had 2,813 pins over: 252 on the transmit bus (120 first stage D pins, worst
# 106.7 ps, and 132 repeater inputs, 89 to 90 ps behind BUFx4f repeaters 50 um apart), 820
# output port buffers' inputs (m_axi_wdata and pt_out_data among them), 386 in the distributor.
# A third round holds the signal pins to 70 ps, so that revision A leaves the ECO little to do.
set repair_rounds 3
set repair_round_slew_targets {3 70}
