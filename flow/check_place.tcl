# Constraints of a globally placed level
source flow/setup.tcl
load_stage place

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
