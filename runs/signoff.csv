name,figure,value
dematch,bench_amplitudes_per_cycle,16
dematch,bench_frame_latency_cycles,167
dematch,bench_symbols_per_cycle,4
dematch,cell_area_um2,3961.12
dematch,core_area_um2,12462.3
dematch,die_area_um2,12707.3
dematch,excepted_endpoints,784
dematch,exceptions,13
dematch,hold_slack_ns,0.008851
dematch,max_delays_ns,3.5
dematch,period_ns,1
dematch,power_mw,48.5224
dematch,setup_slack_ns,0.09394
dematch,synth_cells,18654
dematch,timed_endpoints,43522
dematch,wire_length_um,156371
