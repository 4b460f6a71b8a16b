name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,183
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3874.87
dematch,core_area_um2,10710.7
dematch,die_area_um2,10936.9
dematch,excepted_endpoints,930
dematch,exceptions,13
dematch,hold_slack_ns,0.007104
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,18.7432
dematch,setup_slack_ns,0.045955
dematch,synth_cells,15815
dematch,timed_endpoints,43193
dematch,wire_length_um,131665
dematch-eco,bench_amplitudes_per_cycle,16
dematch-eco,bench_frame_latency_cycles,183
dematch-eco,bench_symbols_per_cycle,4
dematch-eco,cell_area_um2,3705.22
dematch-eco,core_area_um2,10710.7
dematch-eco,die_area_um2,10936.9
dematch-eco,excepted_endpoints,974
dematch-eco,exceptions,13
dematch-eco,hold_slack_ns,0.006851
dematch-eco,max_delays_ns,3.5
dematch-eco,period_ns,1
dematch-eco,power_mw,19.0109
dematch-eco,setup_slack_ns,0.085244
dematch-eco,synth_cells,15815
dematch-eco,timed_endpoints,43280
dematch-eco,wire_length_um,131420
palatka,bench_amplitudes_per_cycle,16
palatka,bench_frame_latency_cycles,183
palatka,bench_symbols_per_cycle,4
palatka,cell_area_um2,5750.09
palatka,core_area_um2,57794.5
palatka,die_area_um2,57794.5
palatka,excepted_endpoints,1392
palatka,exceptions,19
palatka,hold_slack_ns,0.009694
palatka,max_delays_ns,3.5
palatka,period_ns,1
palatka,power_mw,102.888
palatka,setup_slack_ns,0.081845
palatka,synth_cells,26504
palatka,timed_endpoints,43894
palatka,wire_length_um,297716
palatka-eco,bench_amplitudes_per_cycle,16
palatka-eco,bench_frame_latency_cycles,183
palatka-eco,bench_symbols_per_cycle,4
palatka-eco,cell_area_um2,5108.26
palatka-eco,core_area_um2,57794.5
palatka-eco,die_area_um2,57794.5
palatka-eco,excepted_endpoints,1400
palatka-eco,exceptions,19
palatka-eco,hold_slack_ns,0.008968
palatka-eco,max_delays_ns,3.5
palatka-eco,period_ns,1
palatka-eco,power_mw,103.342
palatka-eco,setup_slack_ns,0.043345
palatka-eco,synth_cells,26504
palatka-eco,timed_endpoints,44028
palatka-eco,wire_length_um,287424
