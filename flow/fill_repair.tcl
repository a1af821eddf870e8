# The last repair round, on the repair stage's database, before the filler. Each round's reroute
# takes back part of its gain, which it judged on estimates (closure-1 lost 0.5 ns of setup to the
# first round's, runs/flow_closure2.rst), so the round before the filler reads the final routes.
set ::repair_source $::env(RESULTS_DIR)/5_2_route.odb
set ::repair_stem fill_repair

source flow/repair_steps.tcl
