s/spare49_flop (\.CLK(spare_gate[0-9]*_clk)/spare49_flop (.CLK(scan_clk)/
/ spare_gate01 (/,/;/s/\.CLK([^)]*)/.CLK()/
