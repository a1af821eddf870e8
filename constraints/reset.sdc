# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each domain, or straight
# to every register in test mode. One core period bounds its wires.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The reset is asynchronous to every clock, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n]
