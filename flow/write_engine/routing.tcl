# TIMING REPAIR AFTER THE TREE
# The top is timed against the partitions' views, and views written from placement have no
# clock insertion, while the routed partitions' trees are some 400 ps deep. A repair against
# those views would buffer for hold and setup figures that the final views change entirely,
# and at -1287 ps after the tree (run T10) the setup repair made no step in 45 minutes. The
# top's layout is therefore carried to GDS with electrical repair only, until it is planned
# against the finished partitions' views.
set repair_timing_after_tree 0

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
# T15). The first full pass bounds the rip-up at 10 iterations and routes on with what is
# left, which the run records with its location. After 30 iterations the router had turned
# off the clock nets' wider rules and begun 30 more (T15), and each repair round's incremental
# route would do the same, so the top's first pass also skips the repair at global route.
set global_route_iterations 10
set global_route_overflow_allowed 1
set repair_at_global_route 0

# When its iterations end with overflow, the router turns off the wider rule of one clock
# net in the worst gcells and starts them again. With 10 iterations, T15's global route ran
# nine such rounds in 18 minutes, one distributor clock net each, so the top's first pass
# routes its clock nets at the default rule from the start.
set clock_wide_rules 0

# DETAILED ROUTE
# The first full pass carries the top to GDS and a whole sign-off run within a bounded time,
# so the router stops after its fourth pass (index 3) and its markers are listed as misses.
set route_iterations 3
