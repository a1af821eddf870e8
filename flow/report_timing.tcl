# LOAD
# One corner only, as sign-off does, so that generated clocks keep that corner's latency.
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(REPORT_ODB)
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# WORST PATHS
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
