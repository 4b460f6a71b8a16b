# Global placement
source flow/setup.tcl
load_stage pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
global_placement -timing_driven -routability_driven -density $place_density

save_stage place
