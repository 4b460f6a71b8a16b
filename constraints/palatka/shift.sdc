# palatka, staggered scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
# Group 0 is the top and group k+1 is u_dematch<k>. Each rises 1 ns after the one before.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1000 3500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2000 4500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3000 5500} [get_ports scan_clk3]
create_clock -name scan_clk4 -period 5000 -waveform {4000 6500} [get_ports scan_clk4]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk*]

# The tester holds test_mode and scan_en high for the whole load and unload, so every
# register shifts on its group's clock and each partition takes scan_clk<k+1>.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# With test_mode at 1 no register takes clk or ring_clk, here or in a partition, but the
# partitions' timing views still show those pins as clocks. Both are held low here,
# which changes no path of the netlist.
set_case_analysis 0 [get_ports {clk ring_clk}]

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

# resets
# The tester holds both resets released for the whole load and unload (shift and
# capture protocol), so in shift they are constants. Timed as inputs on scan_clk0 they
# reached the partitions, which shift up to 4 ns later, and read about -3.1 ns. Capture
# times them, with every group on scan_clk0.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# functional ports
# In test mode every top register, the ring node's too, is on scan_clk0. The ring leaves
# the block from u_dematch3, whose registers shift on scan_clk4.
set group0 [at_mean_arrival scan_clk0]
set inputs [get_ports {sym_valid sym_data* fec_valid fec_first fec_data* ring_in_valid ring_in_data*}]
set outputs [get_ports {llr_valid llr_data* out_valid out_first out_last out_error out_data*}]
set_input_delay {*}$group0 -max 2500 $inputs
set_input_delay {*}$group0 -min 0 $inputs
set_output_delay {*}$group0 -max 2500 $outputs
set_output_delay {*}$group0 -min 0 $outputs
set group4 [at_mean_arrival scan_clk4]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$group4 -max 2500 $ring_outputs
set_output_delay {*}$group4 -min 0 $ring_outputs

# scan ports
# The top's chains take the low bits and each partition the next DEMATCH_CHAINS, as set in
# palatka_pkg. A chain is timed on its own group's clock.
set package [read [open rtl/palatka_pkg.sv]]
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
