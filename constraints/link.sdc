# LINK CLOCK
create_clock -name link_clk -period 20.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.225 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# The test clock mux passes link_clk while test_mode is low, but case analysis does not stop core_clk
# on its other input, so that arc is disabled.
set_disable_timing -from A1 -to X [get_cells *u_link_clk_mux.u_mux]

# FRAGMENT LINK INPUTS
set link_inputs [get_ports {link_d[*] link_valid}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.5 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 4.5 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 0.5 -add_delay $link_inputs

# CREDIT OUTPUT
# The controller samples link_credit on the rising link_clk after the one that launched it. Half the
# period goes to the clock pad, tree, register and the 30 mA pad into 8 pF (about 7 ns at the slow
# corner), and half to the board and the controller's setup.
set_output_delay -clock link_clk -max 10.0 [get_ports link_credit]
set_output_delay -clock link_clk -min 0.0 [get_ports link_credit]

# LINK CROSSINGS
# Byte FIFO pointer and words, soft reset handshake and credit count. All link to core paths are
# held to one core period, which is tighter than the 10 ns that the Gray write pointer needs and
# equal to the handshakes' destination period. Delays are never negative, so the bound also caps
# the skew between the bits of a Gray bus.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# The synchronizers take any arrival time, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# The credit Gray count changes every core cycle, so it is bounded by one core period (the source
# period). The soft reset handshake into the link domain meets the same bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# The synchronizers take any arrival time, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
