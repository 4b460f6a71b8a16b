# Filler cells in every free site
source flow/setup.tcl
set ::clock_tree_built 1
load_stage eco

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
