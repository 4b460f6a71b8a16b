create_clock -name core_clk -period 2000 [get_ports clk]
set_load 10 [all_outputs]
