name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,167
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3831.84
dematch,core_area_um2,12465.6
dematch,die_area_um2,12709.7
dematch,excepted_endpoints,832
dematch,exceptions,13
dematch,hold_slack_ns,0.005066
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,23.2212
dematch,setup_slack_ns,0.089831
dematch,synth_cells,17392
dematch,timed_endpoints,44154
dematch,wire_length_um,151606
palatka,bench_amplitudes_per_cycle,16
palatka,bench_frame_latency_cycles,167
palatka,bench_symbols_per_cycle,4
palatka,cell_area_um2,5005.77
palatka,core_area_um2,65859.3
palatka,die_area_um2,65859.3
palatka,excepted_endpoints,1452
palatka,exceptions,19
palatka,hold_slack_ns,0.009234
palatka,max_delays_ns,3.5
palatka,period_ns,1
palatka,power_mw,119.994
palatka,setup_slack_ns,0.051973
palatka,synth_cells,26719
palatka,timed_endpoints,43657
palatka,wire_length_um,282303
