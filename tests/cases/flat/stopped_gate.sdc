# Shift mode, with one partition's buffer bypass gate passing no clock at all

source constraints/palatka/shift.sdc
set_disable_timing -from CLK -to GCLK [get_cells u_dematch0/u_amp_buf.u_buffer.u_bypass_gate.u_icg]
