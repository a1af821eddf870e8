# TESTER INPUTS
# The tester drives every input between 5 and 10 ns after its rising clk edge. The chains enter
# on link_d[7:0]. The test clock muxes cut off link_clk and spi_sclk.
set tester_inputs [get_ports {scan_en link_d[*] link_valid raster_ready spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 5.0 $tester_inputs

# TESTER OUTPUTS
# The tester strobes 10 ns before the next rising edge. The chains leave on raster_d[7:0], and
# raster_clk is an ordinary output here. The raster divider ends chain 7 and launches on the
# falling edge, so its path through the 30 mA pad has 15 ns.
set tester_outputs [get_ports {raster_d[*] raster_valid raster_clk link_credit spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
