# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FIREBUG_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
