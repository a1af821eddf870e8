name,figure,value
firebug,bench_drain_end_ns,380183
firebug,bench_drain_start_ns,351683
firebug,bench_idle_end_ns,410091
firebug,bench_idle_start_ns,389091
firebug,bench_peak_end_ns,297533
firebug,bench_peak_start_ns,284363
firebug,bench_tile_cycles,4096
firebug,cell_area_um2,1.10548e+06
firebug,core_area_um2,2.93096e+06
firebug,die_area_um2,6.416e+06
firebug,excepted_endpoints,6198
firebug,exceptions,24
firebug,hold_slack_ns,0.051124
firebug,max_delays_ns,157.5
firebug,multicycles,3
firebug,period_ns,7.5
firebug,power_mw,101.65
firebug,setup_slack_ns,0.247667
firebug,synth_cells,48598
firebug,timed_endpoints,68205
firebug,wire_length_um,3.88301e+06
firebug-eco,bench_drain_end_ns,380183
firebug-eco,bench_drain_start_ns,351683
firebug-eco,bench_idle_end_ns,410091
firebug-eco,bench_idle_start_ns,389091
firebug-eco,bench_peak_end_ns,297533
firebug-eco,bench_peak_start_ns,284363
firebug-eco,bench_tile_cycles,4096
firebug-eco,cell_area_um2,1.10548e+06
firebug-eco,core_area_um2,2.93096e+06
firebug-eco,die_area_um2,6.416e+06
firebug-eco,excepted_endpoints,6198
firebug-eco,exceptions,24
firebug-eco,hold_slack_ns,0.051141
firebug-eco,max_delays_ns,157.5
firebug-eco,multicycles,3
firebug-eco,period_ns,7.5
firebug-eco,power_mw,101.652
firebug-eco,setup_slack_ns,0.24801
firebug-eco,synth_cells,48733
firebug-eco,timed_endpoints,68205
firebug-eco,wire_length_um,3.88352e+06
