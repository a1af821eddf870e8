name,figure,value
firebug,bench_drain_end_ns,380183
firebug,bench_drain_start_ns,351683
firebug,bench_idle_end_ns,410091
firebug,bench_idle_start_ns,389091
firebug,bench_peak_end_ns,297533
firebug,bench_peak_start_ns,284363
firebug,bench_tile_cycles,4096
firebug,cell_area_um2,1.09572e+06
firebug,core_area_um2,2.93096e+06
firebug,die_area_um2,6.416e+06
firebug,excepted_endpoints,6196
firebug,exceptions,24
firebug,hold_slack_ns,-0.065245
firebug,max_delays_ns,157.5
firebug,multicycles,3
firebug,period_ns,7.5
firebug,power_mw,101.908
firebug,setup_slack_ns,-0.317893
firebug,synth_cells,48039
firebug,timed_endpoints,68195
firebug,wire_length_um,3.74495e+06
