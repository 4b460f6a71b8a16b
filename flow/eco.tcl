# ECO on the routed database: router faults, then timing and electrical
# misses read on extracted wires
source flow/setup.tcl
set ::clock_tree_built 1
load_stage route

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

# Faults in the router's last report, and the nets that they name
proc router_faults {report} {
  set count 0
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $file
  list $count [lsort -unique $names]
}

# What each signal net connects to, so that nets whose pins a repair
# changed or moved can be found afterwards
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

proc extracted_timing {label} {
  global platform build corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, slew and capacitance misses %d" \
    $label $setup $hold $electrical]
  list $setup $hold $electrical
}

# Wires that the router left with a fault are torn up and routed again, and
# misses on extracted wires are repaired in place, round by round until none
# is left or three rounds have run. A repair's new wires can detour round
# the partitions like the old ones: at the top of release 2.1 one round left
# 12 slew misses on long feedthroughs where it had found 5.
set_max_transition $signal_slew_limit [current_design]
lassign [router_faults $reports/route_drc.rpt] count faulty
puts "eco: $count router faults on [llength $faulty] nets: $faulty"
lassign [extracted_timing before] setup hold electrical
set round 0
while {$round < 3 && ($count > 0 || $setup < 0 || $hold < 0 || $electrical > 0)} {
  incr round
  set before [net_pins]
  global_route -start_incremental
  set changed {}
  if {$setup < 0 || $hold < 0 || $electrical > 0} {
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 0
    repair_hold 0
    detailed_placement
    set after [net_pins]
    dict for {name ends} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
        lappend changed $name
      }
    }
    puts "eco round $round: repair changed [llength $changed] nets"
  }
  foreach name [lsort -unique [concat $faulty $changed]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed 1 -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas
  lassign [router_faults $reports/eco_drc.rpt] count faulty
  lassign [extracted_timing "round $round"] setup hold electrical
}
if {$round == 0} {
  # The route report names no fault and the timing holds, so the
  # database passes through unchanged.
  file delete -force $reports/eco_drc.rpt
  close [open $reports/eco_drc.rpt w]
}

# The stage fails on any fault that the router still reports.
lassign [router_faults $reports/eco_drc.rpt] count left
if {$count > 0} {
  puts "eco: $count router faults left, on nets: $left"
  exit 1
}
file delete $build/eco.spef

save_stage eco
