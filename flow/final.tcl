# Final database, DEF and netlist, and the routed timing
source flow/setup.tcl
set ::clock_tree_built 1
load_stage fill

save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Extraction drops the router's patches, so it comes after the writes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
