# Netlist, die, macros and pins
source flow/setup.tcl

read_lefs
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_values

source flow/$level/floorplan.tcl

save_stage floorplan
