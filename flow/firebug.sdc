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

# RASTER CLOCK BEFORE THE TREE
# With ideal clocks the forwarded raster_clk has no latency, although the real one arrives
# through the divider and its 30 mA pad (about 4.5 ns at the slow corner), so placement repair
# would chase raster outputs that the tree fixes. This estimate is dropped once the tree is built.
if {![info exists ::clock_tree_built]} {
  set_clock_latency -source 4.0 [get_clocks raster_clk]
}
