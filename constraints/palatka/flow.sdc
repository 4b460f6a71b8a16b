# palatka, for synthesis, placement and repair: every mode at once (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The scan clocks are staggered as in shift. The capture pulse reaches every group
# through scan_clk0 and its clock muxes, which the repair sees too, because scan_en is
# free. Aligned here, the partitions' shift clocks, with their short trees, met the top's
# registers, whose tree is balanced to the partitions' latency for capture, about 0.4 ns
# early: a hold relation that no mode has, padded with some 500 ps of delay cells that
# then broke setup across the stagger.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1000 3500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2000 4500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3000 5500} [get_ports scan_clk3]
create_clock -name scan_clk4 -period 5000 -waveform {4000 6500} [get_ports scan_clk4]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk*]

# test_mode and scan_en are left free here, so the repair sees the shift paths and the
# registers behind clock gates. The clock muxes then pass both the functional clocks and
# the scan clocks, of which test_mode selects one.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}

# With test_mode free the timer infers a clock gating check at each clock mux select,
# which reads about -2.4 ns of hold against the falling edge of scan_clk0. test_mode is
# held by case analysis in every sign-off mode and moves only between modes, with the
# clocks stopped, so the inferred checks at the core and ring clock muxes are turned off.
set_disable_inferred_clock_gating [get_cells {u_test_ctrl.u_core_clock_mux.u_clock_and_or u_test_ctrl.u_ring_clock_mux.u_clock_and_or}]

# scan_en selects each partition's scan clock. Its gate with scan_clk<k+1> (pin A2) never
# sees a pulse on the other input with scan_en free, because shift holds scan_en at 1
# and capture holds scan_clk1 to scan_clk4 low, so that inferred check is turned off.
set_disable_inferred_clock_gating [get_pins u_test_ctrl.u_scan_clock_mux*.u_clock_and_or/A2]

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
# Shift and capture time these inputs against scan_clk0's mean arrival, which
# at the demapper's input registers lies about 15 ps before core_clk's, so
# their hold is repaired against 20 ps more than func asks. With 0 here six
# of them missed hold by up to 3.9 ps at FF in shift and capture.
set_input_delay {*}$core -min -20 $sym_inputs

# FEC decoder, north
set fec_inputs [get_ports {fec_valid fec_first fec_data*}]
set llr_outputs [get_ports {llr_valid llr_data*}]
set_input_delay {*}$core -max 450 $fec_inputs
set_input_delay {*}$core -min -20 $fec_inputs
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

# test controls and resets, as in shift.sdc and capture.sdc
set group0 [at_mean_arrival scan_clk0]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$group0 -max 2500 $test_inputs
set_input_delay {*}$group0 -min 0 $test_inputs

# The resets' late delay counts from the ideal edge, so that the bound on their
# wire below is the 1 ns of func whatever the tree's latency.
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay -clock scan_clk0 -max 2500 $resets
set_input_delay {*}$group0 -min 0 -add_delay $resets

# In func a partition's ring_rst_n pin has a setup arc to its ring_clk pin (up
# to 0.79 ns at SS), which the scan_clk0 delay does not reach. The same late
# delay on ring_clk lets the bound below time that arc as func does, so the
# hold cells on the wire stay within it. rst_n takes no such delay, because
# it also reaches data pins through the test bypass, which core_clk's 1 ns
# period would then time from 2.5 ns.
set_input_delay -clock ring_clk -max 2500 -add_delay [get_ports ring_rst_n]

# The router's timer infers a gating check where scan_clk0 meets the inverted scan_en
# at each scan clock mux. Its setup stays. Hold is cut, because the tester moves
# scan_en only while every scan clock is low (asserted in tests/scan/scan_tb.sv).
set_false_path -hold -from [get_ports scan_en] -through [get_pins u_test_ctrl.u_scan_clock_mux*.u_select_inv/Y]

# In func the resets reach only their synchronizers, here and in the partitions, within
# one core period of the pin, so the bound counts 1 ns from the 2.5 ns input delay.
# A bound that added the mean arrival of scan_clk0 left these wires 1.3 ns more
# than sign-off does, because that mean was not the reference register's arrival.
set sync_resets [get_pins {u_test_ctrl.u_core_reset_sync.stage_reg*/RESETN u_test_ctrl.u_ring_reset_sync.stage_reg*/RESETN
    u_dematch*/rst_n u_dematch*/ring_rst_n}]
set_max_delay -ignore_clock_latency -from $resets -to $sync_resets 3500

# scan ports, each chain on its own group's clock as in shift.sdc
set package_file [open rtl/palatka_pkg.sv]
set package [read $package_file]
close $package_file
regexp {TOP_CHAINS\s*=\s*(\d+)} $package -> top_chains
regexp {DEMATCH_CHAINS\s*=\s*(\d+)} $package -> dematch_chains
for {set group 0} {$group < 5} {incr group} {
    if {$group == 0} {
        set first 0
        set count $top_chains
    } else {
        set first [expr {$top_chains + ($group - 1) * $dematch_chains}]
        set count $dematch_chains
    }
    set scan_inputs {}
    set scan_outputs {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend scan_inputs "scan_in\[$bit\]"
        lappend scan_outputs "scan_out\[$bit\]"
    }
    set clock [at_mean_arrival scan_clk$group]
    set_input_delay {*}$clock -max 2500 [get_ports $scan_inputs]
    set_input_delay {*}$clock -min 0 [get_ports $scan_inputs]
    set_output_delay {*}$clock -max 2500 [get_ports $scan_outputs]
    set_output_delay {*}$clock -min 0 [get_ports $scan_outputs]
}

# In capture every group takes scan_clk0, and the capture constraints time all scan ports,
# scan_en and both resets on it. In shift the resets are held released, and test_mode and
# scan_en held at 1. The relations between
# a partition's own group clock and scan_clk0 through these ports belong to no mode, so
# they are cut here, where both clocks reach the partitions at once.
set partition_clocks [get_clocks {scan_clk1 scan_clk2 scan_clk3 scan_clk4}]
set_input_delay {*}$group0 -max 2500 -add_delay [get_ports scan_in*]
set_input_delay {*}$group0 -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$group0 -max 2500 -add_delay [get_ports scan_out*]
set_output_delay {*}$group0 -min 0 -add_delay [get_ports scan_out*]
set_false_path -from $partition_clocks -through [get_ports {scan_in* scan_out*}] -to [get_clocks scan_clk0]
set_false_path -from [get_clocks scan_clk0] -through [get_ports {scan_in* scan_out*}] -to $partition_clocks
set_false_path -from [get_ports {rst_n ring_rst_n scan_en test_mode}] -to $partition_clocks

# The ring node's handshake and held words, bounded as in func.sdc.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Slew is repaired to 300 ps, 20 ps under the library's limit, which covers
# the gap between the flow's extraction and sign-off's. Without it a pin of
# the top read 0.3215 ns at sign-off where the flow read under 0.32.
set_max_transition 300 [current_design]
