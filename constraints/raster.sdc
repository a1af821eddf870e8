# RASTER CLOCK
# raster_clk rises on every second falling edge of core_clk. It is created on the output port, after
# the pad, because the tree builder fails on a generated clock at the divider's own output.
create_generated_clock -name raster_clk -source [get_ports clk] -edges {2 4 6} [get_ports raster_clk]
set_propagated_clock [get_clocks raster_clk]
set_clock_uncertainty -setup 0.225 [get_clocks raster_clk]
set_clock_uncertainty -hold 0.05 [get_clocks raster_clk]

# RASTER OUTPUTS
set raster_outputs [get_ports {raster_d[*] raster_valid}]
set_output_delay -clock raster_clk -max 6.75 $raster_outputs
set_output_delay -clock raster_clk -min -1.0 $raster_outputs

# The word registers load only in the core cycle that the divider state selects, 1.5 core periods
# before raster_clk rises, and hold the word for two core periods. Setup is therefore checked from
# the rising core_clk edge two edges before the capture, and hold against the next word's edge.
# The bench's raster checker asserts that relation on every word (outputs change only while
# raster_clk is high, at least 1.5 core periods before it rises).
set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to [get_clocks raster_clk]
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks raster_clk]

# READY INPUT
# raster_ready is asynchronous and synchronized in the core. One core period keeps the wire to the
# first stage short.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports raster_ready]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports raster_ready]
