# A stage's database as a Verilog netlist, for the equivalence proof
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
write_verilog $build/$stage.v
