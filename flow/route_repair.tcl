# LOAD
# Each round of the repair stage is a session of its own (flow/repair.mk): the first starts from
# the detailed route, the second from the first round's rerouted database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_REPAIR_LOAD) 5_1_grt.sdc

# The repair reads the database from disk for extraction, and names its files after the round.
set ::repair_source $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_LOAD)
set ::repair_stem $::env(ROUTE_REPAIR_STEM)
source flow/repair_steps.tcl

write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
