# Coupling bound: each level's edge session at factor 1, and the timing sessions on the grounded parasitics

set step $::env(CROSSTALK_STEP)
set level $::env(CROSSTALK_LEVEL)
set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set sdc $::env(CROSSTALK_SDC)
set netlist $::env(CROSSTALK_NETLIST)
set spef $::env(CROSSTALK_SPEF)
set reports $::env(CROSSTALK_REPORTS)
set partition dematch
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set srams {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64}
set start [clock seconds]
set session [expr {$step eq "edges" ? "edges" : "$level-$mode-$corner"}]
file mkdir $reports
foreach file [glob -nocomplain $reports/$session-*.json $reports/$session-*.rpt] {
  file delete $file
}
set summary [open $reports/$session.txt w]

proc note {text} {
  global summary
  puts $summary $text
  flush $summary
  puts $text
}

set faults 0
proc fault {text} {
  global faults
  incr faults
  note "FAIL $text"
}

proc verdict {} {
  global faults level mode corner step summary start
  note "run time: [expr {[clock seconds] - $start}] s"
  if {$step eq "edges"} {
    note "crosstalk edges $level [expr {$faults ? {FAIL} : {PASS}}]"
  } else {
    note "crosstalk $level $mode $corner [expr {$faults ? {FAIL} : {PASS}}]"
  }
  close $summary
  exit [expr {$faults ? 1 : 0}]
}

proc elapsed {what} {
  global start
  note "at [expr {[clock seconds] - $start}] s: $what"
}

# inputs
set input_files [list $sdc $netlist $spef]
if {$level eq "palatka"} {
  set partition_lib $::env(CROSSTALK_PARTITION_LIB)
  lappend input_files $partition_lib
}
if {$level eq "flat"} {
  set partition_netlist $::env(CROSSTALK_PARTITION_NETLIST)
  set partition_spef $::env(CROSSTALK_PARTITION_SPEF)
  lappend input_files $partition_netlist $partition_spef
}
if {$step eq "timing"} {
  set bound $::env(CROSSTALK_BOUND)
  foreach variant {late early late_setup early_setup} {
    lappend input_files $bound/$variant.spef
  }
  if {$level eq "flat"} {
    set partition_bound $::env(CROSSTALK_PARTITION_BOUND)
    foreach variant {late early late_setup early_setup} {
      lappend input_files $partition_bound/$variant.spef
    }
  }
}
foreach file $input_files {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {$step ni {edges timing} || $level ni {dematch palatka flat} || $corner ni {ss ff}} {
  fault "unknown session $step $level $corner"
}
if {$faults} {
  verdict
}

# libraries, one corner
# OpenSTA drops the clock gates' unconditional CLK to GCLK arc while the
# fall arc for ENA or SE at 1 is active, so the sessions read copies of the
# sequential libraries without that condition, as the flat timing does.
set gate_arc {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set liberty_copies $reports/liberty-$corner
file mkdir $liberty_copies
proc gate_library {name} {
  global lib_dir liberty_copies gate_arc
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  set changed [regsub -all $gate_arc $text {\1} text]
  if {$changed != $gates} {
    fault "$name: $changed gate arcs changed for $gates clock gates"
  }
  set file [open $liberty_copies/$name.$::session w]
  puts -nonewline $file $text
  close $file
  return $liberty_copies/$name.$::session
}

suppress_msg 1212
set tag [string toupper $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty [gate_library asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}
if {$level eq "palatka"} {
  read_liberty $partition_lib
}
if {$faults} {
  verdict
}

# netlists
if {$level eq "flat"} {
  read_verilog $partition_netlist
}
read_verilog $netlist
set design [expr {$level eq "dematch" ? "dematch" : "palatka"}]
if {![link_design $design]} {
  fault "$design does not link"
  verdict
}
set instances {}
set names {}
if {$level eq "flat"} {
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $instances]} {
    fault "no instance of $partition in the top"
    verdict
  }
  set names [lsort [lmap instance $instances {get_full_name $instance}]]
}

# parasitics
# signoff: the extracted SPEF as it is, coupling grounded at factor 1.
# bound: late and early switch factors on every net.
# setup: the same with the clock nets at factor 1.
proc parasitic_files {variant spef bound} {
  switch $variant {
    signoff { return [list {} $spef] }
    bound { return [list -max $bound/late.spef -min $bound/early.spef] }
    setup { return [list -max $bound/late_setup.spef -min $bound/early_setup.spef] }
  }
}
proc read_parasitics {variant} {
  global spef bound partition_spef partition_bound level names
  if {![info exists bound]} {
    set bound {}
  }
  foreach {side file} [parasitic_files $variant $spef $bound] {
    read_spef {*}$side $file
  }
  if {$level eq "flat"} {
    foreach name $names {
      foreach {side file} [parasitic_files $variant $partition_spef $partition_bound] {
        read_spef {*}$side -path $name $file
      }
    }
  }
}
read_parasitics signoff

# constraints
# They run at global scope. A variable of this script that they change is
# put back and counted as a fault, so the two can't clash silently.
set ::clock_tree_built 1
set own {}
foreach name [info globals] {
  if {![array exists ::$name]} {
    dict set own $name [set ::$name]
  }
}

# The setup uncertainty of each clock, which the setup check raises by the
# clock's coupling spread.
set setup_uncertainty {}
rename ::set_clock_uncertainty ::crosstalk_clock_uncertainty
proc ::set_clock_uncertainty {args} {
  if {[lindex $args 0] eq "-setup" && [llength $args] == 3} {
    foreach clock [lindex $args 2] {
      dict set ::setup_uncertainty [get_full_name $clock] [lindex $args 1]
    }
  } elseif {[lsearch -exact $args -setup] >= 0 || [lsearch -regexp $args {^-(from|to|rise_from|fall_from)}] >= 0} {
    error "set_clock_uncertainty $args: only the form -setup VALUE CLOCKS is read here"
  }
  ::crosstalk_clock_uncertainty {*}$args
}

# In the flat session the port delays count from the mean clock arrival at
# the top's own registers, as the top's sign-off counts them (see the flat
# timing script).
if {$level eq "flat"} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    global names srams
    set kept {}
    foreach object [::sta::all_registers_flat {*}$args] {
      if {[catch {$object instance} instance]} {
        set instance $object
      }
      if {[lindex [split [get_full_name $instance] /] 0] ni $names && [get_property $instance ref_name] ni $srams} {
        lappend kept $object
      }
    }
    return $kept
  }
}
set failed [with_output_to_variable text [list catch [list read_sdc $sdc] ::sdc_message]]
if {$level eq "flat"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
rename ::set_clock_uncertainty {}
rename ::crosstalk_clock_uncertainty ::set_clock_uncertainty
set changed {}
dict for {name value} $own {
  if {$name ni {own name value failed text errorInfo errorCode}
      && (![info exists ::$name] || [set ::$name] ne $value)} {
    lappend changed $name
  }
}
foreach name $changed {
  set ::$name [dict get $own $name]
  fault "constraints change the variable $name"
}
puts -nonewline $text
if {$failed} {
  fault "constraints: $::sdc_message"
  verdict
}
foreach line [split $text \n] {
  if {[regexp -nocase {^\[?(warning|error)} $line]} {
    fault "constraints: $line"
  }
}
if {$faults} {
  verdict
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$level eq "flat"} {
  set sram_cells [get_lib_cells -quiet [lmap sram $srams {string cat */ $sram}]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# The edge session: every net's slowest load slew at SS, late, over rise
# and fall, with every mode's clocks at once, and its pin load.
if {$step eq "edges"} {
  read_parasitics signoff
  sta::find_delays
  set scene [sta::cmd_scene]
  set table [open $reports/edges.tsv.new w]
  puts $table "# net, slowest load slew (ps), pin capacitance (fF), clock net, driver, loads"
  set nets 0
  set quiet 0
  foreach net [get_nets *] {
    set edge -1
    set driver -
    set loads 0
    set clock 0
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      lappend pins [$iterator next]
    }
    $iterator finish
    set iterator [$net term_iterator]
    while {[$iterator has_next]} {
      lappend pins [[$iterator next] pin]
    }
    $iterator finish
    foreach pin $pins {
      set direction [sta::pin_direction $pin]
      if {[$pin is_top_level_port] ? $direction ne "output" : $direction ne "input"} {
        if {$direction in {output input}} {
          set driver [get_full_name $pin]
        }
        continue
      }
      incr loads
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
          set slew [$vertex slew $transition max]
          if {$slew > $edge} {
            set edge $slew
          }
        }
      }
    }
    # A net that no edge reaches is held by a tie cell, a constant or nothing.
    if {$edge <= 0} {
      set edge_text -
      incr quiet
    } else {
      set edge_text [format %.2f [expr {$edge * 1e12}]]
    }
    set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
    puts $table [join [list net [get_full_name $net] $edge_text [format %.4f $pin_cap] $clock $driver $loads] \t]
    incr nets
  }
  puts $table "end\t$level\t$netlist\t$spef"
  close $table
  file rename -force $reports/edges.tsv.new $reports/edges.tsv
  note "nets: $nets, of which no edge reaches $quiet"
  verdict
}

# parasitics in place
# A driver with no load has no net in the SPEF, so only loaded ones count.
proc loaded {name} {
  set pin [sta::find_pin $name]
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

proc annotation {variant} {
  global reports session
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set file [open $reports/$session-annotation-$variant.rpt w]
  puts $file $text
  close $file
  set section ""
  set bare 0
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section part
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      if {[loaded $name]} {
        incr bare
        fault "$variant: no parasitics on the net of $name"
      }
    } elseif {[string trim $line] ne "" && !($section eq "part" && [regexp {^ +\S+$} $line])} {
      fault "$variant: unread line of the annotation report: $line"
    }
  }
  if {$section ne "part"} {
    fault "$variant: annotation report incomplete"
  }
  if {$partial > 0} {
    fault "$variant: $partial drivers with loads outside their parasitics"
  }
  note "$variant parasitics: drivers without: $bare, partly annotated: $partial"
}

# Clock arrival at every register clock pin, late and early, by clock.
proc insertion {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    foreach transition {rise fall} {
      set late [get_property $pin arrival_max_$transition]
      set early [get_property $pin arrival_min_$transition]
      if {![string is double -strict $late] || ![string is double -strict $early]
          || abs($late) > 1e9 || abs($early) > 1e9} {
        continue
      }
      foreach clock $clocks {
        dict set arrivals $clock [get_full_name $pin]/$transition [list $late $early]
      }
    }
  }
  return $arrivals
}

# worst slack of a check, its violations, and the failing paths as JSON
proc check {check side variant} {
  global reports session
  set prefix $reports/$session-$check
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap net} -digits 1 \
    > $prefix.rpt
  with_output_to_variable text [list report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 1]
  if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]
      || ![regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fault "$check: no timed path"
    return
  }
  set violations [sta::endpoint_violation_count $side]
  note [format "%-8s %-7s %-2s %-5s %8.1f ps %6d violating  %s -> %s" $variant $::mode $::corner $check $slack $violations $from $to]
  set by_clock {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
    set value [expr {[$end slack] * 1e12}]
    if {![dict exists $by_clock $name] || $value < [dict get $by_clock $name]} {
      dict set by_clock $name $value
    }
  }
  dict for {name value} $by_clock {
    note [format "%-8s %-7s %-2s %-5s clock %-10s %8.1f ps" $variant $::mode $::corner $check $name $value]
  }
  if {$slack < 0 || $violations > 0} {
    fault "$check slack $slack ps, $violations endpoints"
    report_checks -path_delay $side -slack_max 0 -group_path_count $violations -endpoint_path_count 1 \
      -format end -digits 1 > $prefix-violators.rpt
    report_checks -path_delay $side -slack_max 0 -group_path_count $::paths_reported -endpoint_path_count 1 \
      -sort_by_slack -format json > $prefix-paths.json
    set number 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $::paths_reported \
                   -endpoint_path_count 1 -sort_by_slack] {
      set from [get_property $end startpoint]
      set to [$end pin]
      set names [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
      set first [lsearch -exact $names [get_full_name $from]]
      set through [lrange $names [expr {$first + 1}] end-1]
      lappend ::failing [list $check $side [incr number] $from $through $to]
    }
  }
}

# The same path at factor 1, through every pin of its data path.
proc again {check side number from through to} {
  global reports session
  if {[$from is_top_level_port]} {
    set start [list -from [get_ports [get_full_name $from]]]
  } else {
    set start [list -from [$from instance]]
  }
  if {[$to is_top_level_port]} {
    set end [list -to [get_ports [get_full_name $to]]]
  } else {
    set end [list -to $to]
  }
  set middle {}
  foreach name $through {
    lappend middle -through [get_pins $name]
  }
  report_checks -path_delay $side {*}$start {*}$middle {*}$end -format json > $reports/$session-$check-one-$number.json
}

# slew and capacitance against their limits
proc electrical {} {
  global reports session
  foreach kind {max_slew max_capacitance} {
    with_output_to_variable text [list report_check_types -$kind -violators -max_count 100000 -no_line_splits -digits 1]
    set file [open $reports/$session-$kind.rpt w]
    puts $file $text
    close $file
    set listed 0
    foreach line [split $text \n] {
      if {[regexp {\(VIOLATED\)$} $line]} {
        incr listed
      }
    }
    set counted [sta::${kind}_violation_count]
    if {$listed != $counted} {
      fault "$kind: report lists $listed violations, the timer counts $counted"
    }
    note [format "bound    %-7s %-2s %-15s %6d violations" $::mode $::corner $kind $counted]
    if {$counted > 0} {
      fault "$kind: $counted violations"
    }
  }
}

set paths_reported [expr {[info exists ::env(CROSSTALK_PATHS)] ? $::env(CROSSTALK_PATHS) : 10}]
set failing {}

# bound: hold with the full reconvergence credit, slew and capacitance
elapsed "constraints read"
read_parasitics bound
annotation bound
if {$faults} {
  verdict
}
set bound_arrivals [insertion]
elapsed "bound timed"
check hold min bound
electrical

# setup at SS, with the clock nets at factor 1 and each clock's coupling
# spread added to its setup uncertainty. The spread bounds what coupling
# can add to the launch edge and take from the capture edge of one clock,
# which the reconvergence credit would otherwise cancel on the common part.
if {$corner eq "ss"} {
  read_parasitics setup
  annotation setup
  set one_arrivals [insertion]
  elapsed "setup parasitics timed"
  dict for {clock pins} $one_arrivals {
    if {![dict exists $bound_arrivals $clock]} {
      fault "clock $clock reaches no register under the bound"
      continue
    }
    set slower 0.0
    set faster 0.0
    dict for {key times} $pins {
      if {![dict exists $bound_arrivals $clock $key]} {
        fault "clock $clock: no arrival under the bound at $key"
        continue
      }
      lassign $times late_one early_one
      lassign [dict get $bound_arrivals $clock $key] late_bound early_bound
      set slower [expr {max($slower, $late_bound - $late_one)}]
      set faster [expr {max($faster, $early_one - $early_bound)}]
    }
    if {![dict exists $setup_uncertainty $clock]} {
      fault "clock $clock has no setup uncertainty in the constraints"
      continue
    }
    set base [dict get $setup_uncertainty $clock]
    set spread [expr {$slower + $faster}]
    set_clock_uncertainty -setup [expr {$base + $spread}] [get_clocks $clock]
    note [format "setup spread %-10s %6.1f ps (late +%.1f, early -%.1f at the worst sinks), uncertainty %.1f -> %.1f ps" \
      $clock $spread $slower $faster $base [expr {$base + $spread}]]
  }
  check setup max setup
  dict for {clock base} $setup_uncertainty {
    set_clock_uncertainty -setup $base [get_clocks $clock]
  }
}

# factor 1, as sign-off times it, for the figures before the bound and the
# delay that each net's coupling adds on the failing paths
read_parasitics signoff
elapsed "factor 1 read"
set checks [expr {$corner eq "ss" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    fault "factor 1 $check: no timed path"
    continue
  }
  note [format "factor-1 %-7s %-2s %-5s %8.1f ps %6d violating" $mode $corner $check [expr {[$end slack] * 1e12}] \
    [sta::endpoint_violation_count $side]]
}
foreach path $failing {
  again {*}$path
}
note "failing paths traced at factor 1: [llength $failing]"
verdict
