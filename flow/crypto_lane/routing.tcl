# LONG CLOCK WIRES
# The tree's wires over 50 um get repeaters (flow/lib/cts.tcl). On L16's placement this put 28
# buffers on 23 nets, and the worst tree pin at SS fell from 119.2 ps to 58.3 ps on the tree
# stage's estimates. A bound of 40 um, with buffers of any flavour, put 54 buffers on 43 nets
# for the same worst pin, and hold after the tree read -77.2 ps against -54.2 ps at 50 um.
set clock_max_wire_um 50
