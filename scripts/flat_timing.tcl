# Flat timing of the top with its routed partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set top_tree $::env(FLAT_TOP_CLOCK_TREE)
set partition $::env(FLAT_PARTITION)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set reports $::env(FLAT_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]
file mkdir $reports
set summary [open $reports/$mode-$corner.txt w]

proc note {text} {
  global summary
  puts $summary $text
  puts $text
}

set faults 0
proc fault {text} {
  global faults
  incr faults
  note "FAIL $text"
}

proc verdict {} {
  global faults mode corner summary start
  note "run time: [expr {[clock seconds] - $start}] s"
  note "flat $mode $corner [expr {$faults ? {FAIL} : {PASS}}]"
  close $summary
  exit [expr {$faults ? 1 : 0}]
}

# Untimed endpoints that are expected, by mode, each with its reason. A
# pattern that matches nothing is reported, so the list can't go stale.
set expected_untimed {
  func {
    */SI "scan_en is held at 0, so no flop takes its scan input"
  }
}

# inputs
foreach file [list $sdc $top_netlist $partition_netlist $partition_spef] {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {$top_spef eq ""} {
  note "note: top nets without parasitics"
} elseif {![file readable $top_spef]} {
  fault "missing $top_spef"
}
if {$corner ni {ss ff}} {
  fault "corner $corner is neither ss nor ff"
}
if {$faults} {
  verdict
}

# Clock gates opened by a constant
# OpenSTA drops the gate's unconditional CLK to GCLK arc while its fall arc for
# ENA or SE at 1 is active, so an open gate passes falling edges only. The
# session reads copies of the sequential libraries without that condition, and
# a gate closed by ENA and SE at 0 still passes no edge.
set gate_arc {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set liberty_copies $reports/$mode-$corner-liberty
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
  set file [open $liberty_copies/$name w]
  puts -nonewline $file $text
  close $file
  return $liberty_copies/$name
}

# libraries, one corner
set tag [string toupper $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty [gate_library asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
if {$faults} {
  verdict
}

# The SRAMs have a typical view only, which every corner reads.
set srams {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# netlists
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design palatka]} {
  fault "the top does not link"
  verdict
}

# parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
}
set instances [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $instances]} {
  fault "no instance of $partition in the top"
  verdict
}
foreach instance $instances {
  read_spef -path [get_full_name $instance] $partition_spef
}
set names [lsort [lmap instance $instances {get_full_name $instance}]]
note "partitions: $names"

# constraints
# They run at global scope. A variable of this script that they change is
# put back and counted as a fault, so the two can't clash silently.
set ::clock_tree_built $top_tree
set own {}
foreach name [info globals] {
  if {![array exists ::$name]} {
    dict set own $name [set ::$name]
  }
}

# Port delays count from the mean clock arrival at the registers. The top's
# sign-off counts its own registers only, with the partitions and SRAMs as
# macros, so their clock pins are kept out of that mean while the
# constraints are read. This also saves minutes at every at_mean_arrival.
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
set failed [with_output_to_variable text [list catch [list read_sdc $sdc] ::sdc_message]]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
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
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    note "port delays from [string map {, { at }} $key]"
  }
}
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

# A placed top has no clock tree yet. Its clocks then stay ideal up to
# the partitions' clock pins, and the partitions' own trees are timed.
if {$top_tree} {
  set_propagated_clock [all_clocks]
} else {
  note "note: top clocks ideal up to the partitions' clock pins"
  foreach instance $instances {
    foreach port [get_pins -of_objects $instance -filter "name =~ *clk"] {
      set_propagated_clock [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
    }
  }
}

# The top's constraints derate only its own register files. Every SRAM
# takes the 10% that its level's sign-off gives it.
set sram_cells [get_lib_cells -quiet [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every gate that a constant opens must pass a rising clock edge.
sta::worst_slack_cmd max
set open_gates 0
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enables [get_pins -of_objects $gate -filter "name == ENA || name == SE"]
  if {1 ni [lmap pin $enables {sta::pin_sim_logic_value $pin}]} {
    continue
  }
  incr open_gates
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  set paths [[lindex [$output vertices] 0] path_iterator rise max]
  if {![$paths has_next]} {
    fault "clock gate [get_full_name $gate] is open by a constant but passes no rising edge"
  }
  $paths finish
}
note "clock gates open by a constant: $open_gates"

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

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open $reports/$mode-$corner-annotation.rpt w]
puts $file $text
close $file
set section ""
set bare {}
set partial 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section part
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set inside [expr {[lindex [split $name /] 0] in $names}]
    if {($inside || $top_spef ne "") && [loaded $name]} {
      lappend bare $name
      fault "no parasitics on the net of $name"
    }
  } elseif {[string trim $line] ne "" && !($section eq "part" && [regexp {^ +\S+$} $line])} {
    fault "unread line of the annotation report: $line"
  }
}
if {$section ne "part"} {
  fault "annotation report incomplete"
}
if {$top_spef ne "" && $partial > 0} {
  fault "$partial drivers with loads outside their parasitics"
}
note "drivers without parasitics: [llength $bare], partly annotated: $partial"

# untimed endpoints
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set file [open $reports/$mode-$corner-untimed.rpt w]
puts $file $text
close $file
set untimed {}
set listed 0
set stated 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend untimed $pin
    incr listed
    continue
  }
  if {[regexp {^Warning \d+: } $line]} {
    puts $line
    continue
  }
  if {[string trim $line] ne ""} {
    fault "unread line of the endpoint check: $line"
  }
}
if {$listed != $stated} {
  fault "endpoint check states $stated untimed endpoints and lists $listed"
}
set expected [expr {[dict exists $expected_untimed $mode] ? [dict get $expected_untimed $mode] : {}}]
set used {}
foreach pin $untimed {
  set known 0
  foreach {pattern reason} $expected {
    if {[string match $pattern $pin]} {
      dict incr used $pattern
      set known 1
      break
    }
  }
  if {!$known} {
    fault "untimed endpoint $pin"
  }
}
foreach {pattern reason} $expected {
  if {[dict exists $used $pattern]} {
    note "expected untimed: [dict get $used $pattern] at $pattern, because $reason"
  } else {
    note "note: no untimed endpoint matches $pattern"
  }
}
note "untimed endpoints: [llength $untimed], [expr {[llength $untimed] - [tcl::mathop::+ 0 {*}[dict values $used]]}] not expected"

# Setup counts at SS only, hold at both corners.
set checks [expr {$corner eq "ss" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/$mode-$corner-$check.rpt
  with_output_to_variable text [list report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 1]
  if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]
      || ![regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fault "$check: no timed path"
    continue
  }
  set violations [sta::endpoint_violation_count $side]
  note [format "%-7s %-2s %-5s %8.1f ps %6d violating  %s -> %s" $mode $corner $check $slack $violations $from $to]
  if {$slack < 0 || $violations > 0} {
    fault "$check slack $slack ps, $violations endpoints"
    report_checks -path_delay $side -slack_max 0 -group_path_count $violations -endpoint_path_count 1 \
      -format end -digits 1 > $reports/$mode-$corner-$check-violators.rpt
  }
}

verdict
