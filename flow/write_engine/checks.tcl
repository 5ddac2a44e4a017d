# Settings of the own sign-off checks (flow/checks/) for the top.

# CLOCK SLEW
# Revision B's ECO cannot build the transmit bus again, so the bus is built to its 75 ps: the
# clock slew check walks it from its input ports and from both stages' flops to the next flops
# and the output ports.
set slew_bus_sources {ports {pt_in_*} registers {u_transmit.*}}
