# Electrical repair and legal placement
source flow/setup.tcl
load_stage scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_design

# setup at SS, so the placed slack is read after sizing, as the clock tree
# stage will see it
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage repair
