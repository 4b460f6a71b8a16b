# Global route, repair on routed wires, antennas
source flow/setup.tcl
set ::clock_tree_built 1
load_stage spares

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets at twice the width and spacing, so that a neighbour's edge
# moves the clock less and the long trunks switch faster: coupling on the
# clock path is the spread that the crosstalk bound adds to every setup
# check (make crosstalk)
if {$clock_ndr_spacing ne ""} {
  create_ndr -name clock_rule -spacing $clock_ndr_spacing -width $clock_ndr_width
  assign_ndr -ndr clock_rule -all_clocks
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes. The slew margin covers the extracted wires of
# the long nets along the die's south edge, whose slew the routes' estimate
# put up to a third under the extracted figure.
global_route -start_incremental
# Signal edges are repaired to signal_slew_limit from here on, well under the
# library's 320 ps. A slow edge on a wire that is mostly coupling lets a
# sharper neighbour move it by up to three times that capacitance (make
# crosstalk), and a stronger driver both shortens the edge and lowers the
# delay that the coupling adds. Synthesis and placement keep the SDC's
# limit, which the frozen outline was sized with.
set_max_transition $signal_slew_limit [current_design]
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
check_antennas
repair_antennas
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_global_route.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_global_route.rpt

save_stage global_route
