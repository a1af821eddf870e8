# SPI CLOCK
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.225 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# The test clock mux passes spi_sclk while test_mode is low, but case analysis does not stop core_clk
# on its other input, so that arc is disabled.
set_disable_timing -from A1 -to X [get_cells *u_spi_clk_mux.u_mux]

# SPI PORTS
# In mode 0 the master changes spi_mosi and spi_cs_n on the falling edge and the shifter samples
# them on the next rising edge, so the budget counts from the falling edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# SPI CROSSINGS
# The register word handshake is bounded by one destination period in each direction.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# The handshake synchronizers take any arrival time, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# Read data is held through the turnaround, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# spi_cs_n also reaches clk: a two-flop synchronizer samples it, and with rst_n low it clears that
# synchronizer and spi_cs_n_seen in the clock and reset unit, so that the shifter leaves reset after
# rst_n only once spi_cs_n has been high. The synchronizer takes any arrival time and each release
# finds its flops about to load 0. The arrival counts from the master's falling edge, so the bound is
# the 45 ns input window plus one core period for the wires.
set_max_delay [expr {45.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
