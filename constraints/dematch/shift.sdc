# dematch, scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clock
# The partition's group shifts on its own scan_clk. Its stagger against the other groups
# is set at the top, so here the clock rises at 0.
create_clock -name scan_clk -period 5000 -waveform {0 2500} [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The tester holds test_mode and scan_en high for the whole load and unload, so scan_clk
# clocks every register through the clock muxes and the chains are connected.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# ports
# Every port but the clocks and test controls is timed against the shift clock with half
# a period on either side. The resets go straight to the registers in test mode.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n ring_rst_n scan_in* deal_enable amp_valid amp_first amp_abort amp_data* word_ready ring_in_valid ring_in_data*}]
set_input_delay {*}$scan -max 2500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
