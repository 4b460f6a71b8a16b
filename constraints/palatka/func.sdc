# palatka, functional mode (times in ps, loads in fF)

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
# The scan clocks are held low too. No register takes them with test_mode at 0, but the
# partitions' timing views would still show their scan_clk pins as unclocked registers.
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}]

# drivers and loads
# PORT_DRIVERS=0 leaves the drivers out.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# symbols, west
set core [at_mean_arrival core_clk]
set sym_inputs [get_ports {sym_valid sym_data*}]
set_input_delay {*}$core -max 400 $sym_inputs
set_input_delay {*}$core -min 0 $sym_inputs

# FEC decoder, north
set fec_inputs [get_ports {fec_valid fec_first fec_data*}]
set llr_outputs [get_ports {llr_valid llr_data*}]
set_input_delay {*}$core -max 450 $fec_inputs
set_input_delay {*}$core -min 0 $fec_inputs
set_output_delay {*}$core -max 450 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# client framer, east
set out_outputs [get_ports {out_valid out_first out_last out_error out_data*}]
set_output_delay {*}$core -max 550 $out_outputs
set_output_delay {*}$core -min 0 $out_outputs

# ring, south
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The resets are asynchronous and reach only the clear pins of the synchronizers, here
# and in each partition, which release them again two clocks later, so removal is not
# timed. One core period bounds the wire from the pin.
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

# The scan ports carry nothing in this mode, since scan_en is 0 and no scan flop takes its
# scan input. They are bounded as asynchronous pins by the 2.5 ns that the tester gets in
# the test modes, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 2500
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 2500
set_false_path -hold -to [get_ports scan_out*]
