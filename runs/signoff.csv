name,figure,value
firebug,bench_drain_end_ns,380183
firebug,bench_drain_start_ns,351683
firebug,bench_idle_end_ns,410091
firebug,bench_idle_start_ns,389091
firebug,bench_peak_end_ns,297533
firebug,bench_peak_start_ns,284363
firebug,bench_tile_cycles,4096
firebug,cell_area_um2,1.1153e+06
firebug,core_area_um2,2.93096e+06
firebug,die_area_um2,6.416e+06
firebug,excepted_endpoints,6192
firebug,exceptions,24
firebug,hold_slack_ns,0.051193
firebug,max_delays_ns,157.5
firebug,multicycles,3
firebug,period_ns,7.5
firebug,power_mw,103.084
firebug,setup_slack_ns,-0.021275
firebug,synth_cells,48461
firebug,timed_endpoints,68202
firebug,wire_length_um,3.97087e+06
firebug-eco,bench_drain_end_ns,380180
firebug-eco,bench_drain_start_ns,351680
firebug-eco,bench_idle_end_ns,410090
firebug-eco,bench_idle_start_ns,389090
firebug-eco,bench_peak_end_ns,297530
firebug-eco,bench_peak_start_ns,284360
firebug-eco,bench_tile_cycles,4096
firebug-eco,cell_area_um2,1.1138e+06
firebug-eco,core_area_um2,2.931e+06
firebug-eco,die_area_um2,6.416e+06
firebug-eco,excepted_endpoints,6190
firebug-eco,exceptions,24
firebug-eco,hold_slack_ns,0.021013
firebug-eco,max_delays_ns,157.5
firebug-eco,multicycles,3
firebug-eco,period_ns,7.5
firebug-eco,power_mw,102.62
firebug-eco,setup_slack_ns,0.16475
firebug-eco,synth_cells,48710
firebug-eco,timed_endpoints,68192
firebug-eco,wire_length_um,3.9559e+06
