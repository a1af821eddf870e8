name,figure,value
firebug,bench_drain_end_ns,380183
firebug,bench_drain_start_ns,351683
firebug,bench_peak_end_ns,297533
firebug,bench_peak_start_ns,284363
firebug,bench_tile_cycles,4096
firebug,cell_area_um2,1.06309e+06
firebug,core_area_um2,2.93096e+06
firebug,die_area_um2,6.416e+06
firebug,excepted_endpoints,6088
firebug,exceptions,24
firebug,hold_slack_ns,-0.140091
firebug,max_delays_ns,157.5
firebug,multicycles,3
firebug,period_ns,7.5
firebug,power_mw,100.265
firebug,setup_slack_ns,-1.01739
firebug,synth_cells,48165
firebug,timed_endpoints,67702
firebug,wire_length_um,3.75488e+06
