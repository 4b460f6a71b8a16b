# Worst load slew of each listed net, in a timing session with sign-off's own inputs

proc fail {message} {
  puts "long_net_slews: $message"
  exit 1
}

# Sign-off's inputs, read from its session script
set signoff_script $::env(SIGNOFF_STA)
set signoff_folder [file dirname $signoff_script]
if {![file exists $signoff_script]} { fail "$signoff_script is missing" }
set log $signoff_folder/sta.log
if {![file exists $log] || [string trim [exec tail -1 $log]] ne "SCRIPT FINISHED"} {
  fail "sign-off's session in $signoff_folder has not finished"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set stream [open $signoff_script]
while {[gets $stream line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} { $reader eval $line }
}
close $stream
foreach name {libs odb spef} {
  if {[catch { $reader eval [list set ::so::$name] } value] || $value eq ""} { fail "no ::so::$name in $signoff_script" }
  set signoff($name) $value
}
interp delete $reader
set sdc $signoff_folder/effective.sdc
# An input rewritten after sign-off's session began is no longer the one it timed.
foreach file [concat $signoff(libs) [list $signoff(odb) $signoff(spef) $sdc]] {
  if {![file exists $file]} { fail "$file is missing" }
  if {$file ne $sdc && [file mtime $file] > [file mtime $signoff_script]} { fail "$file is newer than $signoff_script" }
}

suppress_message STA 1212
foreach lib $signoff(libs) { read_liberty $lib }
read_db $signoff(odb)
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation

# The SPEF goes in after the SDC, so that the port loads reach the reduced nets.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff(spef)] 1]
read_spef $signoff(spef)
sta::set_path_divider /

# reports in ns, as sign-off's own
set_cmd_units -time ns

# The session must give sign-off's worst slew, on the same pin.
proc worst_slew_line {text} {
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      return [list $pin $limit $slew]
    }
  }
  return {}
}
set stream [open $signoff_folder/max_slew.rpt]
set expected [worst_slew_line [read $stream]]
close $stream
if {$expected eq ""} { fail "no worst slew in $signoff_folder/max_slew.rpt" }
sta::redirect_string_begin
report_check_types -max_slew -no_line_splits -digits 6
set session_worst [worst_slew_line [sta::redirect_string_end]]
if {$session_worst ne $expected} {
  fail "worst slew {$session_worst} where sign-off has {$expected}"
}

set names {}
set stream [open $::env(NETS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $stream
if {![llength $names]} { fail "no nets in $::env(NETS)" }

set out [open $::env(OUT).new w]
puts $out "# net, worst load slew (ps), its limit (ps), the load, loads"
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} { set net [get_nets -quiet $name] }
  if {$net eq ""} { fail "net $name is not in the design" }

  # loads: input pins of cells and the top's output ports
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads [get_full_name $pin] }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads [get_full_name $port] }
  }
  if {![llength $loads]} { fail "net $name has no load" }

  sta::redirect_string_begin
  report_check_types -max_slew -net [get_full_name $net] -max_count 1000 -no_line_splits -digits 6
  set report [sta::redirect_string_end]
  set worst {}
  set found 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} continue
    if {$pin ni $loads} continue
    incr found
    if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $limit $pin] }
  }
  if {$found != [llength $loads]} { fail "net $name: slews for $found of [llength $loads] loads" }
  lassign $worst slew limit pin
  puts $out [join [list net $name [format %.2f [expr {$slew * 1000}]] [format %.2f [expr {$limit * 1000}]] $pin [llength $loads]] \t]
}
puts $out [join [list end [file tail [file dirname $signoff_folder]] [file tail $signoff_folder] $signoff(odb) $signoff(spef) $sdc] \t]
close $out
file rename -force $::env(OUT).new $::env(OUT)
puts "long_net_slews: [llength $names] nets"
