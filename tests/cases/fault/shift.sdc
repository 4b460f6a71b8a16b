# case_top, scan shift
create_clock -name scan_clk -period 5000 -waveform {0 2500} [get_ports scan_clk]
set_case_analysis 1 [get_ports {test_mode scan_en}]
