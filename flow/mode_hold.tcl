# LOAD
# One session a mode, with the slow and fast corners, so that the mode's own constraints decide
# which paths get hold buffers. The flow's constraints hold test_mode at 0, so paths that exist
# only in test mode (the link and SPI registers on core_clk) are repaired here.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MODE_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# HOLD REPAIR
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min
report_worst_slack -max

# LEGALIZE
detailed_placement
check_placement
global_connect
write_db $::env(MODE_ODB)
