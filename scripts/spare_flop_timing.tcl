# Spare flops that a change took, timed behind their opened gates

set level $::env(LEVEL)
set mode $::env(MODE)
set reports $::env(REPORTS)
set corners {ss ff}
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source scripts/gate_arc_libraries.tcl

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}
proc verdict {} {
  global faults level
  if {$faults > 0} {
    puts "spare_flop_timing: $level, $faults faults"
    exit 1
  }
  puts "spare_flop_timing: $level passed"
  exit 0
}

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {$faults} {
  verdict
}

suppress_msg 1212 1111 1140
incr faults [read_gate_arc_libraries $corners $reports/liberty]
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  fault "$level does not link"
}
if {$faults} {
  verdict
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fault "constraints: $message"
  verdict
}
set_propagated_clock [all_clocks]

# Taken flops are those whose D has left the tie nets.
set taken {}
foreach cell [get_cells -quiet -regexp {spare\d+_flop}] {
  set data [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/D]]
  if {$data ne "" && ![string match spare*_low* [get_full_name $data]]} {
    lappend taken [get_full_name $cell]
  }
}
if {![llength $taken]} {
  fault "no spare flop is taken in $::env(NETLIST)"
  verdict
}

# a slack of one side at one corner, or "" where no path is timed
proc slack {pin side corner} {
  global reports
  set name [string map {/ -} $pin]-$side-$corner
  report_checks -to $pin -path_delay $side -scenes $corner -format full_clock_expanded -digits 1 > $reports/$name.rpt
  with_output_to_variable text [list report_checks -to $pin -path_delay $side -scenes $corner -digits 3]
  if {[regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> value]} {
    return $value
  }
  return ""
}

foreach flop $taken {
  set clock_net [get_nets -of_objects [get_pins $flop/CLK]]
  set gate [get_full_name [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]]
  set enable [sta::pin_sim_logic_value [get_pins $gate/ENA]]
  puts "flop $flop behind $gate, ENA at [expr {$enable eq "1" ? "1 (opened)" : $enable}], D on [get_full_name [get_nets -of_objects [get_pins $flop/D]]]"
  if {$enable ne "1"} {
    fault "$gate of $flop is not opened"
  }
  foreach corner $corners {
    set arrival [rising_arrival [get_pins $flop/CLK] $corner]
    set source [rising_arrival [get_pins $gate/CLK] $corner]
    if {$arrival eq "" || $source eq ""} {
      fault "$flop: no rising clock edge at its CLK at $corner"
      continue
    }
    lassign $arrival clock time
    set mean [mean_clock_arrival $clock $corner]
    set checks {}
    foreach side [expr {$corner eq "ss" ? {max min} : {min}}] {
      set value [slack $flop/D $side $corner]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$value eq ""} {
        fault "$flop: no $check check at D at $corner"
        continue
      }
      lappend checks [format "%s %.1f ps" $check $value]
    }
    puts [format "flop %s %s: clock %s at %.1f ps, %.1f ps after %s/CLK, lag %+.1f ps on the mean register arrival (%.1f ps); %s" \
      $flop $corner $clock $time [expr {$time - [lindex $source 1]}] $gate [expr {$time - $mean}] $mean [join $checks {, }]]
  }
}

verdict
