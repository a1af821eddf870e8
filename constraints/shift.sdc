# MODE PINS
# The test clock muxes put every register on core_clk, and scan_en is left free so that capture
# cycles are timed as well as shift cycles.
set_case_analysis 1 [get_ports test_mode]  ;# test clock muxes and reset bypass
set_case_analysis 0 [get_ports bist_mode]  ;# memory BIST stays idle

# CLOCKS AND INTERFACES
set core_period 50.0
source constraints/core_clk.sdc
source constraints/reset.sdc
source constraints/tester.sdc
