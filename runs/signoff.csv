name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,183
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3628.63
dematch,core_area_um2,10710.7
dematch,die_area_um2,10936.9
dematch,excepted_endpoints,980
dematch,exceptions,13
dematch,hold_slack_ns,0.005053
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,18.661
dematch,setup_slack_ns,0.060676
dematch,synth_cells,15979
dematch,timed_endpoints,43046
dematch,wire_length_um,129088
palatka,bench_amplitudes_per_cycle,16
palatka,bench_frame_latency_cycles,183
palatka,bench_symbols_per_cycle,4
palatka,cell_area_um2,5091
palatka,core_area_um2,57794.5
palatka,die_area_um2,57794.5
palatka,excepted_endpoints,1348
palatka,exceptions,19
palatka,hold_slack_ns,0.008752
palatka,max_delays_ns,3.5
palatka,period_ns,1
palatka,power_mw,101.938
palatka,setup_slack_ns,0.04082
palatka,synth_cells,26719
palatka,timed_endpoints,43663
palatka,wire_length_um,290457
