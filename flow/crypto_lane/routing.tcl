# LONG CLOCK WIRES
# The tree's wires over 50 um get repeaters (flow/lib/cts.tcl). On L16's placement this put 28
# buffers on 23 nets, and the worst tree pin at SS fell from 119.2 ps to 58.3 ps on the tree
# stage's estimates. A bound of 40 um, with buffers of any flavour, put 54 buffers on 43 nets
# for the same worst pin, and hold after the tree read -77.2 ps against -54.2 ps at 50 um.
set clock_max_wire_um 50

# GLOBAL ROUTING
# M6 is the only horizontal layer over the key SRAM pair, which blocks M1 to M4 over 34 um
# of the lane's width. At the stock adjustment of 0.25 the global router took clock nets that
# cross the pair around its north end: on L16's tree, the net to clkbuf_leaf_1_clk_core was
# routed over about 115 um for 57 um of distance (99.7 ps at its load, SS), and with the
# repeaters above the nets into them read up to 144.8 ps and setup -158.8 ps before repair.
# With M6 at 0 the same tree read every tree pin under 61.8 ps and setup -27.3 ps.
set layer_adjustments {M6 0.0}
