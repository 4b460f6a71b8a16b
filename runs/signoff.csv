name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,167
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3934.27
dematch,core_area_um2,12465.6
dematch,die_area_um2,12709.7
dematch,excepted_endpoints,786
dematch,exceptions,13
dematch,hold_slack_ns,0.001849
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,24.4242
dematch,setup_slack_ns,0.079416
dematch,synth_cells,18654
dematch,timed_endpoints,43503
dematch,wire_length_um,155752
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
