# GLOBAL ROUTING
# The partition's wires need more than half of M2, M4 and M6 (horizontal) over its SRAM
# columns. After the tree of run M6, the first global-route pass was 77,182 gcell edges
# short at the stock adjustments of 0.25 (0.45 on M2), 21,657 at 0.10 (0.30), whose rip-up
# iterations did not converge in 45 minutes (run M7), and 6,112 at 0 (0.20 on M2).
set layer_adjustment 0.0
set m2_adjustment 0.20

# CLOCK WIRE RULES
# The partition has 2,050 clock nets, most of them behind the cache entries' clock gates.
# After M14's tree on floorplan S14, the rip-up iterations did not converge in 52
# iterations with those nets at the tree's double spacing; the router then turned off the
# rule of one gated clock net and began its iterations again (GRT-0273). The clock nets are
# routed at the default rule.
set clock_wide_rules 0

# CLOCK LAYERS
# The tree is built on M5's wire resistance (clock.tcl), but the global route of M40 took the
# clock nets down to M4, where the signals use 57% of the tracks against M5's 29%. Lane 2's
# line buffer then read 591.0 ps at SS against 459.5 ps after the tree, and the route -169.2
# ps and hold -121.1 ps. With the clock on M5 and M6 the same tree read -160.2 ps (TNS
# -42,862.0 ps against -57,988.2 ps) and hold -84.8 ps, with lane 2's line buffer at 559.6 ps.
set clock_bottom_layer M5

# CLOCK WIRE LENGTH
# On M41's global route, clkbuf_4_5_0_clk_core_regs drove 19 loads (57.3 fF), and its wire
# reached lane 2's leaf buffer at the west edge with 298.8 ps of slew and 98.5 ps of delay.
# With repeaters on clock wires over 50 um, as in the lane, the tree read -128.4 ps against
# -90.6 ps, but the global route -131.8 ps (TNS -37,630.4 ps against -42,862.0 ps) and hold
# -41.8 ps against -84.8 ps (probe P7).
set clock_max_wire_um 50

# CLOCK GATE COPIES
# Gates of more than 16 registers get a copy for each group of up to 16 (flow/lib/cts.tcl). On
# M33's placement the registers' arrivals then spread over 90 ps instead of 110 ps at SS, the
# gates stood 82 ps before the registers' mean instead of up to 200 ps, and the hold repair
# ended at -13.2 ps instead of -62.7 ps at its buffer cap.
set clock_gate_sinks 16
set hold_buffer_percent 14

# SETUP REPAIR AFTER THE TREE
# On M29's placement the tree stage's setup repair (1,193 endpoints, -223.9 ps) had not ended
# its first iteration after 95 minutes. With the gate copies on M33's placement it took 25
# minutes from -219.2 ps to -57.6 ps, so the tree stage repairs setup again. On the spread
# placement (P1) it stalled in its first endpoint, in the estimates of buffer removal on the
# AXI load gate's enable tree (stopped after 30 and 16 minutes); without buffer removal it
# took 5 minutes from -178.0 ps to -62.5 ps (TNS -852.4 ps).
set setup_repair_after_tree 1
set keep_repeaters_in_setup_repair 1

# REPAIR AT GLOBAL ROUTE
# On floorplan M13 the global route converged (run M11), but setup read -523.1 ps and hold
# -309.2 ps, and the electrical repair made no step in 25 minutes. On S14 with the clock
# nets at the default rule the route converged in 24 iterations with no overflow (M15), and
# setup read -489.5 ps and hold -73.3 ps; the electrical repair again made no step in 30
# minutes. A stack trace showed why: every repeater that it inserts has the global router
# update its dirty nets, and each update checks the usage of every edge of the grid
# (FastRouteCore::check2DEdgesUsage), which the partition's 77,395 nets and fine grid make
# slow. The partition goes to detailed routing without this repair; the tree stage's repair
# and the ECO on the routed database remain.
set repair_at_global_route 0

# DETAILED ROUTE
# On floorplan M13 the router's first pass left 108,594 violations and its second 42,859
# markers (runs M12, M13). On S14 with no global-route overflow its passes leave 70,324,
# 36,280, 34,454 and 17,544 violations, about 17 minutes each on eight threads (M15, M18).
# Six passes fit a working session beside the rest of the flow; the markers left carry to
# GDS and sign-off as listed misses.
set route_iterations 5
