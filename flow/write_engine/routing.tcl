# TIMING REPAIR AFTER THE TREE
# Views written from placement have no clock insertion, while the routed partitions' trees
# are some 250 to 790 ps deep, so the first full pass (T15) was carried to GDS with
# electrical repair only; at -1287 ps after the tree (run T10) a setup repair against those
# views made no step in 45 minutes. The top is now planned against the finished partitions'
# views, written one corner a session, so its tree is balanced against their insertion and
# its timing is repaired after the tree.
set repair_timing_after_tree 1

# LONG CLOCK LEAVES
# Leaf nets whose registers spread over more than 40 um are split (flow/lib/cts.tcl).
set clock_leaf_span_um 40

# LONG CLOCK WIRES
# Clock wires over 60 um get repeaters before the tree is balanced. The tree builder hung
# each lone reset stage beside a lane on a branch net 110 um away (u_lane1_reset, 123.1 ps
# at TT on T21's layout), and a clock gate drove its subtree's first buffer over a long wire
# (159.6 ps at SS at clkbuf_0_u_ingress.slice_clk/A).
set clock_max_wire_um 60

# SETUP REPAIR AFTER THE TREE
# The tree stage's setup repair keeps the repeaters that placement put on long nets. In T21
# it removed the five repeaters between scan_in[70] and u_mac/scan_in[6], 250 um apart, and
# no later repair brought the slew back (468 ps at sign-off). With u_mac's chains beside its pins, T23's first tree stage did the same on the
# 140 to 180 um nets down to lane 2's and lane 3's chain inputs (264.7 ps at
# u_lane2/scan_in[0]).
set keep_repeaters_in_setup_repair 1

# HOLD REPAIR AFTER THE TREE
# The balance puts up to 130 ps of delay buffers on branches that a register's launch and
# capture paths do not share, so the hold repair after a balanced tree needs more buffers:
# T23b reached the cap of 12% of the instances at 5,868 buffers with hold at -33.6 ps
# (line_kind[3] scan input), where T21 needed 4,510.
set hold_buffer_percent 14

# GLOBAL ROUTING
# The top's wires use a fifth of its tracks, but the middle channel's ends hold the transmit
# bus's stage flops on the 5.5 um of rows that the channel leaves between its macro cuts. At
# the stock adjustments of 0.25 (0.45 on M2) the first global-route pass on T14's placement was
# 8,523 gcell edges short, and the rip-up iterations after the tree did not converge in 25
# iterations (T13) or 11 (T14). After T14's tree the first pass was 2,809 short at 0.10 (0.30).
set layer_adjustment 0.10
set m2_adjustment 0.30

# A few top nets join cells on either side of a partition, which the global router can
# neither take over the partition, although the top owns M7 there, nor detour through a
# column, and its rip-up iterations then run to their limit without converging (T14 and
# T15). The rip-up is bounded at 10 iterations and the route goes on with what is left,
# which the run records with its location.
set global_route_iterations 10
set global_route_overflow_allowed 1

# ELECTRICAL REPAIR AFTER THE TREE
# T18 reached sign-off with 628 pins over the slew limit (worst 598 ps, on nets of up to
# 260 um into the top's line_data registers): the tree stage's hold and setup repairs had
# taken the pins over the limit from 158 after placement to 573, and no later stage repairs
# them with buffers. The tree stage repairs slew and capacitance first.
set repair_design_after_tree 1

# PARTITION BLOCKAGES
# M6 is blocked over each partition's whole outline (flow/lib/grt.tcl), so that no top net
# drops from M7 into a partition (T18's 13 markers).
set partition_blockage_layers M6

# REPAIR AT GLOBAL ROUTE
# Skipped: each repeater that the electrical repair inserts on global-route parasitics has
# the router update its dirty nets over the whole grid, which held the MAC partition's
# repair at its first step for 30 minutes (M15), and the top's grid is larger.
set repair_at_global_route 0

# When its iterations end with overflow, the router turns off the wider rule of one clock
# net in the worst gcells and starts them again. With 10 iterations, T15's global route ran
# nine such rounds in 18 minutes, one distributor clock net each, so the top's first pass
# routes its clock nets at the default rule from the start.
set clock_wide_rules 0

# DECAP FILL
# The top's rows between and below the partitions are largely free: plain fill put 1,248,628
# fill cells there (run T15), 95% of its 1.32 million instances, and both whole sign-off
# runs of that layout were stopped at the machine's memory.
set decap_fill 1

# DETAILED ROUTE
# The router stops after its sixteenth pass (index 15) and its markers are listed as misses.
# T15's fourth pass left 77 markers, falling from 925 at the third.
set route_iterations 15
