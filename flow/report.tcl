# Timing, area and placement reports
source flow/setup.tcl
load_stage repair

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# setup at SS, hold at FF
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/hold_ff.rpt
report_checks -corner ff -path_delay max -digits 1 > $reports/setup_ff.rpt
report_checks -corner ss -path_delay min -digits 1 > $reports/hold_ss.rpt

set summary [open $reports/summary.txt w]
foreach {corner kind} {ss max ff min ss min} {
  puts $summary [format "%s %s worst %.1f tns %.1f" $corner $kind \
    [worst_slack -corner $corner -$kind] [total_negative_slack -corner $corner -$kind]]
}
close $summary

report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

