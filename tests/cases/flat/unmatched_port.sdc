# Functional mode with an exception on a port that the top lacks

source constraints/palatka/func.sdc
set_false_path -from [get_ports fec_parity]
