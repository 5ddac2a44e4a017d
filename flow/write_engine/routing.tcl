# TIMING REPAIR AFTER THE TREE
# The top is timed against the partitions' views, and views written from placement have no
# clock insertion, while the routed partitions' trees are some 400 ps deep. A repair against
# those views would buffer for hold and setup figures that the final views change entirely,
# and at -1287 ps after the tree (run T10) the setup repair made no step in 45 minutes. The
# top's layout is therefore carried to GDS with electrical repair only, until it is planned
# against the finished partitions' views.
set repair_timing_after_tree 0
