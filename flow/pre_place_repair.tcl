# MACRO CLOCK ESTIMATE
# The clock tree stage clocks the SRAMs about 0.8 ns ahead of the registers. With ideal clocks the
# repair would buffer every macro input for hold (1,010 delay cells in flow-base-7) that the offset
# makes needless, so the macros' clock pins get that lead here. It lasts for this repair only.
set_clock_latency -0.8 [get_pins {u_core.*.u_macro/A_CLK u_core.*.u_macro/A_BIST_CLK}]
