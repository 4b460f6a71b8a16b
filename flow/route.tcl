# Detailed route
source flow/setup.tcl
set ::clock_tree_built 1
load_stage global_route

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed 1 -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

save_stage route
