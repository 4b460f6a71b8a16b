# Spare flops' clock gates of one level: edges on the gated nets and launch lag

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
proc pass {message} {
  puts "ok   $message"
}
proc note {message} {
  puts "note $message"
}
proc verdict {} {
  global faults level
  if {$faults > 0} {
    puts "check_spare_gates: $level, $faults faults"
    exit 1
  }
  puts "check_spare_gates: $level passed"
  exit 0
}

# inputs
set inputs [list $::env(NETLIST) $::env(SDC)]
foreach corner $corners {
  lappend inputs $::env(SPEF_[string toupper $corner])
}
foreach file $inputs {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {$faults} {
  verdict
}

suppress_msg 1212 1111 1140
incr faults [read_gate_arc_libraries $corners $reports/liberty-$level]
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  fault "$level does not link"
}
if {$faults} {
  verdict
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# The constraints measure the port delays from the propagated tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fault "constraints: $message"
  verdict
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# gates and their flops
set gates [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*" spare_gate*] {get_full_name $cell}]]
set flops [lsort [lmap cell [get_cells -quiet -regexp {spare\d+_flop}] {get_full_name $cell}]]
if {![llength $gates] || ![llength $flops]} {
  fault "[llength $gates] spare clock gates and [llength $flops] spare flops in $::env(NETLIST)"
  verdict
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  return ""
}

set members [dict create]
foreach flop $flops {
  set net [get_nets -quiet -of_objects [get_pins $flop/CLK]]
  if {$net eq ""} {
    fault "$flop CLK is on no net"
    continue
  }
  set driver [net_driver $net]
  if {$driver ni $gates} {
    fault "$flop CLK is on [get_full_name $net], not on a spare gate's output"
    continue
  }
  dict lappend members $driver $flop
}
if {[dict size $members] == [llength $gates] && [tcl::mathop::+ {*}[lmap gate $gates {llength [dict get $members $gate]}]] == [llength $flops]} {
  pass "[llength $flops] spare flops behind [llength $gates] gates, none on the ungated tree"
}

# mean clock arrival of the ungated registers, before any gate opens
set means {}
foreach corner $corners {
  set clocks [lsort -unique [lmap gate $gates {lindex [rising_arrival [get_pins $gate/CLK] $corner] 0}]]
  foreach clock $clocks {
    if {$clock ne ""} {
      dict set means $corner $clock [mean_clock_arrival $clock $corner]
    }
  }
}

# The timer reads a clock gate as closed whenever its ENA is 0, whatever SE
# holds, so in shift it would stop every spare gate at GCLK = 0 and the
# flops behind it would launch and capture nothing. Sign-off's own sessions
# are left so; this session holds ENA at 1 where SE is 1, which is the
# latch's own input (ENA or SE), so that the gated nets are timed as they
# switch on silicon.
set stopped 0
foreach flop $flops {
  if {[sta::pin_sim_logic_value [get_pins $flop/CLK]] eq "0"} {
    incr stopped
  }
}
set opened {}
foreach gate $gates {
  if {[sta::pin_sim_logic_value [get_pins $gate/SE]] eq "1" && [sta::pin_sim_logic_value [get_pins $gate/ENA]] eq "0"} {
    lappend opened [get_pins $gate/ENA]
  }
}
if {[llength $opened]} {
  suppress_msg 1521
  set_case_analysis 1 $opened
}
note "the timer stops the clock of $stopped of [llength $flops] spare flops in $mode, [llength $opened] gates opened by SE are held open here"

# The limit is the one that the timer applies on the gated net, the kit's
# default unless the constraints set one.
set worst_edge 0.0
foreach gate $gates {
  if {![dict exists $members $gate]} {
    fault "$gate drives no spare flop"
    continue
  }
  set group [dict get $members $gate]
  set gated [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  set host [get_full_name [get_nets -of_objects [get_pins $gate/SE]]]

  with_output_to_variable text [list report_check_types -max_slew -net $gated -verbose -scenes ss -digits 2]
  if {![regexp {max slew\s+(-?[\d.]+)} $text -> limit]} {
    fault "$gate: no slew limit on $gated at ss"
    continue
  }

  set edge 0.0
  set edge_flop ""
  set lags {}
  foreach flop $group {
    with_output_to_variable text [list report_slews -scenes ss -digits 2 [get_pins $flop/CLK]]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
      fault "$gate: no edge at $flop/CLK"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $limit} {
      fault [format "%s: edge %.1f ps at %s/CLK at ss, over the limit of %.0f ps" $gate $slew $flop $limit]
    }
    if {$slew > $edge} {
      set edge $slew
      set edge_flop $flop
    }
  }
  set worst_edge [expr {max($worst_edge, $edge)}]

  # lag of the group's latest flop behind the gate's clock pin and behind
  # the mean of the registers on the same clock
  set figures {}
  foreach corner $corners {
    set source [rising_arrival [get_pins $gate/CLK] $corner]
    if {$source eq ""} {
      fault "$gate: no rising clock edge at its CLK at $corner, so it reaches none of its [llength $group] flops"
      continue
    }
    lassign $source clock start
    set latest ""
    foreach flop $group {
      set arrival [rising_arrival [get_pins $flop/CLK] $corner]
      if {$arrival eq ""} {
        fault "$gate does not reach $flop at $corner"
        continue
      }
      set time [lindex $arrival 1]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    if {$latest eq ""} {
      continue
    }
    lappend figures [format "%s lag %.1f ps, %+.1f ps on the mean" $corner [expr {$latest - $start}] \
      [expr {$latest - [dict get $means $corner $clock]}]]
  }

  # scan links into the group's flops and out of them, worst over both corners
  set links {}
  foreach flop $group {
    lappend links [get_pins $flop/SI]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "direction == input"] {
      lappend links $load
    }
  }
  set setup 1e9
  set hold 1e9
  foreach pin $links {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {![string is double -strict $pin_setup] || ![string is double -strict $pin_hold] || $pin_setup > 1e20 || $pin_hold > 1e20} {
      fault "$gate: scan link into [get_full_name $pin] untimed in $mode"
      continue
    }
    set setup [expr {min($setup, $pin_setup)}]
    set hold [expr {min($hold, $pin_hold)}]
  }
  if {$setup < 0 || $hold < 0} {
    fault [format "%s: scan links miss timing in %s, setup %.1f ps, hold %.1f ps" $gate $mode $setup $hold]
  }
  lappend figures [format "%d scan links, setup %.1f ps, hold %.1f ps" [llength $links] $setup $hold]

  puts [format "gate %s (SE on %s) %d flops on %s: edge %.1f ps at %s (limit %.0f); %s" $gate $host \
    [llength $group] $gated $edge $edge_flop $limit [join $figures {; }]]
}
dict for {corner clocks} $means {
  dict for {clock mean} $clocks {
    note [format "mean register clock arrival of %s at %s: %.1f ps" $clock $corner $mean]
  }
}
note [format "worst edge on a gated net at ss in %s: %.1f ps" $mode $worst_edge]

verdict
