# MODE PINS
set_case_analysis 0 [get_ports test_mode]  ;# functional clocks, resets and outputs
set_case_analysis 0 [get_ports scan_en]  ;# no shift in this mode
set_case_analysis 0 [get_ports bist_mode]  ;# memory BIST stays idle

# CLOCKS AND INTERFACES
set core_period 7.5
source constraints/core_clk.sdc
source constraints/reset.sdc
source constraints/link.sdc
source constraints/spi.sdc
source constraints/raster.sdc
