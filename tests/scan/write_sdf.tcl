# Routed delays of one level at one corner, as SDF for the scan simulation

set corner $::env(SDF_CORNER)
set top $::env(SDF_TOP)
set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
set partition_netlist [expr {[info exists ::env(SDF_PARTITION_NETLIST)] ? $::env(SDF_PARTITION_NETLIST) : ""}]
set partition_spef [expr {[info exists ::env(SDF_PARTITION_SPEF)] ? $::env(SDF_PARTITION_SPEF) : ""}]
set output $::env(SDF_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]

foreach file [list $netlist $spef {*}$partition_netlist {*}$partition_spef] {
  if {![file readable $file]} {
    puts "write_sdf: missing $file"
    exit 1
  }
}
if {$corner ni {ss ff}} {
  puts "write_sdf: corner $corner is neither ss nor ff"
  exit 1
}

# libraries
set tag [string toupper $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

# The SRAMs have a typical view only, which both corners read.
foreach sram {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# netlists
# The top is linked with the partition's netlist under each instance, so the
# file holds every cell of the block and annotates from the top's scope.
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
read_verilog $netlist
if {![link_design $top]} {
  puts "write_sdf: $top does not link"
  exit 1
}

# parasitics
read_spef $spef
set partitions {}
if {$partition_netlist ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == dematch" *]
  if {![llength $partitions]} {
    puts "write_sdf: no partition instance in $top"
    exit 1
  }
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
  }
}

# A driver with loads and no parasitics would get a zero wire delay in the
# file, so every one of them fails the run.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set bare 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section part
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
      incr bare
      puts "write_sdf: no parasitics on the net of $name"
    }
  }
}
if {$section ne "part" || $bare} {
  puts "write_sdf: parasitics incomplete ($bare loaded drivers without)"
  exit 1
}

# delays
file mkdir [file dirname $output]
write_sdf -digits 3 -no_timestamp -no_version $output
set cells [llength [get_cells -hierarchical *]]
puts "write_sdf: $top $corner, $cells instances, [llength $partitions] partitions, [expr {[clock seconds] - $start}] s"
