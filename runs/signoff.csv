name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,167
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3937.43
dematch,core_area_um2,12462.3
dematch,die_area_um2,12707.3
dematch,excepted_endpoints,832
dematch,exceptions,13
dematch,hold_slack_ns,0.006919
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,24.3235
dematch,setup_slack_ns,0.080837
dematch,synth_cells,18654
dematch,timed_endpoints,43515
dematch,wire_length_um,156667
palatka,bench_amplitudes_per_cycle,16
palatka,bench_frame_latency_cycles,167
palatka,bench_symbols_per_cycle,4
palatka,cell_area_um2,5721.96
palatka,core_area_um2,65594.8
palatka,die_area_um2,65594.8
palatka,excepted_endpoints,1374
palatka,exceptions,20
palatka,hold_slack_ns,0.009367
palatka,max_delays_ns,3.5
palatka,period_ns,1
palatka,power_mw,28.0441
palatka,setup_slack_ns,0.055544
palatka,synth_cells,26719
palatka,timed_endpoints,43664
palatka,wire_length_um,299402
