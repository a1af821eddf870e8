# MODE PINS
# scan_en is left free in the flow, so shift paths get hold repair and clock gates' test pins are
# timed. The sign-off modes hold it by case analysis.
set_case_analysis 0 [get_ports test_mode]  ;# functional clocks, resets and outputs
set_case_analysis 0 [get_ports bist_mode]  ;# memory BIST stays idle

# CLOCKS AND INTERFACES
set core_period 7.5
source constraints/core_clk.sdc
source constraints/reset.sdc
source constraints/link.sdc
source constraints/spi.sdc
source constraints/raster.sdc

# SCAN ENABLE
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
