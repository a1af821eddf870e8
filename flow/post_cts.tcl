# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FIREBUG_SDC)
# The placement estimate of the raster clock's latency must not survive the tree.
unset_clock_latency -source [get_clocks raster_clk]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
