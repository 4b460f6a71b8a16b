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
palatka,cell_area_um2,5655.68
palatka,core_area_um2,65859.3
palatka,die_area_um2,65859.3
palatka,excepted_endpoints,1444
palatka,exceptions,19
palatka,hold_slack_ns,0.007312
palatka,max_delays_ns,3.5
palatka,period_ns,1
palatka,power_mw,125.624
palatka,setup_slack_ns,0.017155
palatka,synth_cells,26719
palatka,timed_endpoints,43660
palatka,wire_length_um,287487
