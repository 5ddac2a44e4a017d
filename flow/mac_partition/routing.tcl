# GLOBAL ROUTING
# The partition's wires need two thirds of M2, M4 and M6 (horizontal), which the stock
# adjustments of 0.25 (0.45 on M2) left 77,182 gcell edges short at the first pass after
# the tree (run M7); at 0.10 (0.30 on M2) 21,657 were short.
set layer_adjustment 0.10
set m2_adjustment 0.30
