# A second repair round on the repaired database before the filler. The first round's reroute is
# only estimated from global routes, and closure-1 lost 0.5 ns of setup to it (runs/flow_closure2.rst).
set ::repair_source $::env(RESULTS_DIR)/5_2_route.odb
set ::repair_stem fill_repair
source flow/repair_steps.tcl
