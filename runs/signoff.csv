name,figure,value
firebug,bench_drain_end_ns,380213
firebug,bench_drain_start_ns,351713
firebug,bench_idle_end_ns,410121
firebug,bench_idle_start_ns,389121
firebug,bench_peak_end_ns,297563
firebug,bench_peak_start_ns,284393
firebug,bench_tile_cycles,4096
firebug,cell_area_um2,1.10284e+06
firebug,core_area_um2,2.93096e+06
firebug,die_area_um2,6.416e+06
firebug,excepted_endpoints,6390
firebug,exceptions,25
firebug,hold_slack_ns,0.051452
firebug,max_delays_ns,210
firebug,multicycles,3
firebug,period_ns,7.5
firebug,power_mw,102.233
firebug,setup_slack_ns,0.196822
firebug,synth_cells,48758
firebug,timed_endpoints,68232
firebug,wire_length_um,3.83062e+06
firebug-eco,bench_drain_end_ns,380213
firebug-eco,bench_drain_start_ns,351713
firebug-eco,bench_idle_end_ns,410121
firebug-eco,bench_idle_start_ns,389121
firebug-eco,bench_peak_end_ns,297563
firebug-eco,bench_peak_start_ns,284393
firebug-eco,bench_tile_cycles,4096
firebug-eco,cell_area_um2,1.10284e+06
firebug-eco,core_area_um2,2.93096e+06
firebug-eco,die_area_um2,6.416e+06
firebug-eco,excepted_endpoints,6390
firebug-eco,exceptions,25
firebug-eco,hold_slack_ns,0.051388
firebug-eco,max_delays_ns,210
firebug-eco,multicycles,3
firebug-eco,period_ns,7.5
firebug-eco,power_mw,102.234
firebug-eco,setup_slack_ns,0.200855
firebug-eco,synth_cells,48384
firebug-eco,timed_endpoints,68232
firebug-eco,wire_length_um,3.83121e+06
