# palatka, scan capture (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clock
# The capture pulse comes on scan_clk0 alone. With scan_en low the top's clock muxes
# pass it to every partition, so all five groups capture on the same edge.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
set_clock_uncertainty -setup 150 [get_clocks scan_clk0]
set_clock_uncertainty -hold 10 [get_clocks scan_clk0]

# test_mode stays high through capture, so scan_clk0 clocks every top register and the
# resets come from their pins. scan_en is left free and timed as an input, because the
# tester drops it for the capture pulse.
set_case_analysis 1 [get_ports test_mode]

# The tester holds scan_clk1 to scan_clk4 low from the last shift edge until after the
# capture pulse, and scan_en changes only while every scan clock is low. The partitions'
# clock muxes then pass scan_clk0 alone, and the held clocks carry no edge in this mode.
set_case_analysis 0 [get_ports {scan_clk1 scan_clk2 scan_clk3 scan_clk4}]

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

# ports
set group0 [at_mean_arrival scan_clk0]
set inputs [get_ports {scan_en rst_n ring_rst_n scan_in* sym_valid sym_data* fec_valid fec_first fec_data* ring_in_valid ring_in_data*}]
set_input_delay {*}$group0 -max 2500 $inputs
set_input_delay {*}$group0 -min 0 $inputs
set_output_delay {*}$group0 -max 2500 [all_outputs]
set_output_delay {*}$group0 -min 0 [all_outputs]

# scan_en also selects each partition's clock at the top's scan clock muxes.
# The muxes are AO22 cells, on which OpenSTA infers no clock gating
# check, so no constraint is needed here. The flow SDC cuts the gating hold
# that the router's timer does infer there; the scan testbench asserts that
# scan_en moves only while every scan clock is low.
