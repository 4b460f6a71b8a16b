# dematch, for synthesis, placement and repair: every mode at once (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 5000 -waveform {0 2500} [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test_mode and scan_en are left free here, so the repair sees the shift paths and the
# registers behind clock gates too. The clock muxes then pass both the functional clocks
# and scan_clk, of which test_mode selects one.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {scan_clk}

# With test_mode free the timer infers a clock gating check at each clock mux select,
# which reads about -2.4 ns of hold against the falling edge of scan_clk. The select is
# held by case analysis in every sign-off mode and moves only between modes, with the
# clocks stopped, so the inferred checks at these two muxes are turned off.
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux.u_clock_and_or u_ring_clock_mux.u_clock_and_or}]

# drivers and loads
# PORT_DRIVERS=0 leaves the drivers out, for the block's timing views.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# amplitude and word ports, 400 ps outside as in func.sdc
set core [at_mean_arrival core_clk]
set amp_inputs [get_ports {deal_enable amp_valid amp_first amp_abort amp_data* word_ready}]
set word_outputs [get_ports {word_valid word_first word_last word_error word_data*}]
set_input_delay {*}$core -max 400 $amp_inputs
set_input_delay {*}$core -min 0 $amp_inputs
set_output_delay {*}$core -max 400 $word_outputs
set_output_delay {*}$core -min 0 $word_outputs

# ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan, test controls and resets, as in shift.sdc and capture.sdc
set scan [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* scan_en test_mode rst_n ring_rst_n}]
set_input_delay {*}$scan -max 2500 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# In shift and capture every data port is timed on scan_clk too, as in shift.sdc and
# capture.sdc, so that hold repair sees the ring and amplitude inputs against the scan
# clock. The ring node's registers are clocked later than the mean arrival there.
set data_inputs [get_ports {deal_enable amp_valid amp_first amp_abort amp_data* word_ready ring_in_valid ring_in_data*}]
set data_outputs [get_ports {word_valid word_first word_last word_error word_data* ring_out_valid ring_out_data*}]
set_input_delay {*}$scan -max 2500 -add_delay $data_inputs
set_input_delay {*}$scan -min 0 -add_delay $data_inputs
set_output_delay {*}$scan -max 2500 -add_delay $data_outputs
set_output_delay {*}$scan -min 0 -add_delay $data_outputs

# scan_out on core_clk, as in func.sdc
set_output_delay {*}$core -max 400 -add_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 -add_delay [get_ports scan_out*]

# In func the resets reach only their synchronizers, within one core period of the pin.
# The bound counts from the 2.5 ns input delay above, so 3.5 ns leaves that 1 ns.
set sync_resets [get_pins {u_core_reset_sync.stage_reg*/RESETN u_ring_reset_sync.stage_reg*/RESETN}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $sync_resets 3500

# The ring node's handshake and held words, bounded as in func.sdc.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
