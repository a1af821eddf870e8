# MODE PINS
# scan_en is left free in the flow, so shift paths get hold repair and clock gates' test pins are
# timed. The sign-off modes hold it by case analysis.
set_case_analysis 0 [get_ports test_mode]  ;# functional clocks, resets and outputs
set_case_analysis 0 [get_ports bist_mode]  ;# memory BIST stays idle

# SLEW LIMIT
# The macros' pins allow 1 ns, the cells 2.5 ns. One limit for every net keeps repair from
# leaving long nets on small drivers, such as the reset fanout chains of buf_1 at 1.8 ns that
# failed recovery in release-2. The flow only; sign-off keeps Liberty's limits.
set_max_transition 1.0 [current_design]

# CLOCKS AND INTERFACES
set core_period 7.5
source constraints/core_clk.sdc
source constraints/reset.sdc
source constraints/link.sdc
source constraints/spi.sdc
source constraints/raster.sdc

# SCAN ENABLE
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
# scan_en changes only in shift mode, where core_clk runs at 50 ns and the tester drives it by
# 10 ns, so a falling-edge flop has 15 ns. The flow runs at 7.5 ns and gives it two core periods
# (11.25 ns to a falling-edge flop). Hold stays on the launch edge so that shift paths get hold
# repair.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
# The scan data pins are read only while scan_en is high, in shift mode, where a path into a
# falling-edge flop has 25 ns. The flow gives them three core periods (18.75 ns on that path).
set_multicycle_path -setup 3 -to [get_pins -hierarchical */SCD]
set_multicycle_path -hold 2 -to [get_pins -hierarchical */SCD]

# LINK AND SPI CLOCKS
# No functional path joins link_clk and spi_clk: the link receiver and the SPI registers meet only
# through core_clk. With test_mode low and scan_en free, as here, the one path between them is a
# scan input: a chain that enters on link_d and starts at an spi_clk register (spi_regs'
# request_data[1] in the gated RTL's stitch, found by report_checks between the two clocks on
# 4_cts.odb). The multicycle above then sets its hold edge 160 ns after launch, and the tree
# stage strung about 140 hold buffers on it, which took shift-mode setup to -33 ns. In shift
# mode both registers are on core_clk, where the shift-mode repair times them.
set_false_path -from [get_clocks link_clk] -to [get_clocks spi_clk]
set_false_path -from [get_clocks spi_clk] -to [get_clocks link_clk]

# RASTER CLOCK BEFORE THE TREE
# With ideal clocks the forwarded raster_clk has no latency, although the real one arrives
# through the divider and its 30 mA pad (about 4.5 ns at the slow corner), so placement repair
# would chase raster outputs that the tree fixes. This estimate is dropped once the tree is built.
if {![info exists ::clock_tree_built]} {
  set_clock_latency -source 4.0 [get_clocks raster_clk]
}

# RASTER OUTPUTS AFTER THE TREE
# The flow's session holds the slow and fast corners, and the latency of the generated raster_clk
# then mixes them, so repair would chase raster outputs that are met at each corner alone. The
# flow leaves them out once the tree is built. Sign-off and flow-timing judge them one corner at
# a time with the full constraints.
if {[info exists ::clock_tree_built]} {
  set_false_path -to [get_ports {raster_d[*] raster_valid}]
}
