# GLOBAL ROUTING
# The partition's wires need more than half of M2, M4 and M6 (horizontal) over its SRAM
# columns. After the tree of run M6, the first global-route pass was 77,182 gcell edges
# short at the stock adjustments of 0.25 (0.45 on M2), 21,657 at 0.10 (0.30), whose rip-up
# iterations did not converge in 45 minutes (run M7), and 6,112 at 0 (0.20 on M2).
set layer_adjustment 0.0
set m2_adjustment 0.20

# REPAIR AT GLOBAL ROUTE
# The global route converged (run M11), but setup read -523.1 ps and hold -309.2 ps, where
# the tree stage had left -45.6 ps and -20.4 ps, and the electrical repair that followed
# made no step in 25 minutes. The worst gcells of the first pass held the clock nets of a
# crowd of clock gates at the east SRAM pair's edge. This first pass carries the routed
# layout to GDS without repair at global route; the tree stage still repairs.
set repair_at_global_route 0

# DETAILED ROUTE
# The first pass of the detailed router took 47 minutes on 8 threads and left 108,594
# violations, and the second pass still held 97,205 at half its course after 35 minutes
# (run M12). The router's demand on this floorplan is beyond what its passes clear, so this
# first full pass stops after the router's second pass (index 1), and the routed database
# carries its markers to GDS and sign-off as listed misses.
set route_iterations 1
