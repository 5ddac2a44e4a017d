# GLOBAL ROUTING
# The partition's wires need more than half of M2, M4 and M6 (horizontal) over its SRAM
# columns. After the tree of run M6, the first global-route pass was 77,182 gcell edges
# short at the stock adjustments of 0.25 (0.45 on M2), 21,657 at 0.10 (0.30), whose rip-up
# iterations did not converge in 45 minutes (run M7), and 6,112 at 0 (0.20 on M2).
set layer_adjustment 0.0
set m2_adjustment 0.20
