# MODE PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# CLOCKS AND INTERFACES
set core_period 7.5
source constraints/core_clk.sdc
source constraints/reset.sdc
source constraints/link.sdc
source constraints/spi.sdc
source constraints/raster.sdc
