# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc

# The repair reads the database from disk for extraction, and names its files after the stage.
set ::repair_source $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set ::repair_stem route_repair
source flow/repair_steps.tcl

write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
