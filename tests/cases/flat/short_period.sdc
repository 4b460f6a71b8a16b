# Functional mode with core_clk at 100 ps, which no path can meet

source constraints/palatka/func.sdc
create_clock -name core_clk -period 100 [get_ports clk]
