# palatka, for synthesis, placement and repair: every mode at once (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# test_mode and scan_en are left free here, so the repair sees the shift paths, the
# stagger between groups and the registers behind clock gates. The clock muxes then pass
# both the functional clocks and the scan clocks, of which test_mode selects one.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}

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

# test controls
set group0 [at_mean_arrival scan_clk0]
set_input_delay {*}$group0 -max 2500 [get_ports {scan_en test_mode}]
set_input_delay {*}$group0 -min 0 [get_ports {scan_en test_mode}]

# scan ports, each chain on its own group's clock as in shift.sdc
set top_chains 12
set dematch_chains 12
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

# The resets are asynchronous in functional mode and go straight to the registers in
# test mode. One core period from the pin covers both.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 1000
set_false_path -hold -from [get_ports ring_rst_n]

# The ring node's handshake and held words, bounded as in func.sdc.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
