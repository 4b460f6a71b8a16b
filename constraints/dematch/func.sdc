# dematch, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# The chip ties the test inputs low outside test, so the clock muxes pass clk and ring_clk,
# the reset synchronizers are in the path and every scan flop takes its functional input.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# Amplitude and word ports are registered here and at the top's dealer and merger.
# Of the 970 ps left after uncertainty, the top's flop, the channel wire and its
# buffers get 400 ps and this side keeps 570 ps, so either side has room to move.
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

# The resets are asynchronous and reach only the clear pins of their synchronizers,
# which release them again two clocks later, so removal is not timed. One core period
# bounds the wire from the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 1000
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk and core_clk are asynchronous. Every path between them belongs to the ring
# node's four-phase handshake (request, acknowledge and the core reset state, each into a
# two-flop synchronizer) or to the address, data and answer that it holds stable while
# the request is up. One core period bounds them, so the held words settle before the
# synchronized request or acknowledge can be seen on the far side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan_in carries nothing in this mode, since scan_en is 0 and no scan flop takes its
# scan input. It is bounded as an asynchronous pin by the 2.5 ns that the tester gets in
# the test modes, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 2500
set_false_path -hold -from [get_ports scan_in*]

# scan_out follows the last flop of its chain, a core register (the stitch never ends a
# chain on a ring register) or an SRAM bypass register whose clock is off in this mode.
# Nothing reads it here, but it is a clocked port, so it is timed on core_clk with the
# word outputs' 400 ps and keeps its hold check.
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
