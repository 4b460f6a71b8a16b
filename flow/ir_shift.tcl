# Static IR drop in scan shift with random loads, at the typical corner
source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir/$level"}]
file mkdir $out

read_db $build/$stage.odb
read_sdc constraints/$level/shift.sdc
set_wire_values

# The platform gives M8 and M9 no resistance, so the solver would stop.
# These are the extraction rules' values per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
  estimate_parasitics -placement
}

# held inputs
# The tester holds the functional inputs and keeps test_mode, scan_en and
# both resets high. These are set as activity, because the power engine
# does not take the SDC's case analysis.
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports {test_mode scan_en rst_n ring_rst_n}] -activity 0.0 -duty 1.0

# random loads
# Every register output and every scan input changes on half the shift
# cycles of its scan clock. The SRAM outputs are counted the same way.
set registers 0
foreach clock [get_clocks scan_clk*] {
  set name [get_name $clock]
  set cells [all_registers -clock $name -edge_triggered -cells]
  incr registers [llength $cells]
  set_power_activity -pins [get_pins -of_objects $cells -filter "direction == output"] -activity 0.5 -clock $name
}
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock [get_name [lindex [get_clocks scan_clk*] 0]]

# Every clock gate is open. The power engine reads a gate's enable alone and
# not its test enable, so its output is given the clock's own toggling.
set gates 0
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0 || ![get_property $lib_cell is_clock_gate]} {
    continue
  }
  incr gates
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set clocks [get_property [lindex $clock_pin 0] clocks]
  if {[llength $clocks] == 0} {
    error "clock gate [get_full_name $cell] has no scan clock"
  }
  set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] \
    -activity 2.0 -duty 0.5 -clock [get_name [lindex $clocks 0]]
}
if {$registers == 0} {
  error "no register is clocked by a scan clock"
}
puts "ir_shift: $registers registers and SRAMs at 0.5, $gates clock gates open"

# power
# The SRAM views hold only leakage and pin energy. In shift each SRAM adds
# a tenth of its figure, as the sign-off's macro power adds the full one.
set corner [sta::find_corner tt]
set sram_share 0.1
report_power -corner tt > $out/power.rpt
set design_w [lindex [sta::design_power $corner] 3]
set srams_w 0.0
set sram_names {}
foreach {cell milliwatts} $sram_power_mw {
  if {[llength [macros_of $cell]] == 0} {
    error "no instance of $cell"
  }
  foreach name [macros_of $cell] {
    set added_w [expr {$milliwatts * 1e-3 * $sram_share}]
    set own_w [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]
    set_pdnsim_inst_power -inst $name -power [expr {$own_w + $added_w}] -corner tt
    set srams_w [expr {$srams_w + $added_w}]
    lappend sram_names $name
  }
}
report_power -corner tt -instances [get_cells $sram_names] -digits 4 > $out/power_srams.rpt

# The top's partitions each draw the partition's own shift power.
set partitions_w 0.0
set partitions [macros_of dematch]
if {[llength $partitions] > 0} {
  set file [open build/ir/dematch/shift_power.txt]
  array set partition [read $file]
  close $file
  set partition_w [expr {$partition(total_mw) * 1e-3}]
  foreach name $partitions {
    set design_w [expr {$design_w - [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]}]
    set_pdnsim_inst_power -inst $name -power $partition_w -corner tt
    set partitions_w [expr {$partitions_w + $partition_w}]
  }
}

set total_w [expr {$design_w + $srams_w + $partitions_w}]
set file [open $out/shift_power.txt w]
puts $file [format "design_mw %.3f srams_mw %.3f partitions_mw %.3f total_mw %.3f" \
  [expr {$design_w * 1e3}] [expr {$srams_w * 1e3}] [expr {$partitions_w * 1e3}] [expr {$total_w * 1e3}]]
close $file
puts [format "ir_shift: power %.3f mW (cells and SRAM views %.3f, SRAM tenths %.3f, partitions %.3f)" \
  [expr {$total_w * 1e3}] [expr {$design_w * 1e3}] [expr {$srams_w * 1e3}] [expr {$partitions_w * 1e3}]]

# feed points
# Where the level's sign-off configuration names sources (the top's bumps),
# each is a bump on the net's straps. Otherwise the net is fed all along
# its block pins on their highest layer, as the parent would feed it.
# SOURCES names another configuration, for test cases.
set supply 0.7
set config [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$level-setup.toml"}]
set file [open $config]
set text [read $file]
close $file
set bumps {}
# A bump is as wide as its footprint. A source at a level without bumps
# covers one strap pitch, so it reaches exactly one strap of its net.
set source_size [expr {[info exists bump_width] ? $bump_width : $strap_pitch}]
if {[regexp {\[power\.sources\]\n(.*?)(?:\n\[|$)} $text -> table]} {
  foreach net {VDD VSS} {
    if {![regexp "$net = \\\[(.*?)\n\\\]" $table -> entries]} {
      error "$config: no sources for $net"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $entries] {
      if {$layer ne $grid_pin_layer} {
        error "$config: source on $layer, where the grid ends on $grid_pin_layer"
      }
      dict lappend bumps $net [list $x $y]
    }
  }
}

proc pin_sources {net} {
  set boxes {}
  set top 0
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing_level [[$box getTechLayer] getRoutingLevel]
        if {$routing_level > $top} {
          set top $routing_level
          set boxes {}
        }
        if {$routing_level == $top} {
          lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  # One source as wide as the pin at each pin width along it
  set sources {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    set along_x [expr {$x1 - $x0 > $y1 - $y0}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {max(1, int($length / $size))}]
    set step [expr {$length / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set position [expr {($i + 0.5) * $step}]
      if {$along_x} {
        lappend sources [list [expr {$x0 + $position}] [expr {($y0 + $y1) / 2}] $size]
      } else {
        lappend sources [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $position}] $size]
      }
    }
  }
  return $sources
}

# static drop
# The drop is taken at the measured power, as the sign-off takes it. The
# requirement's 1.25 times the power is already in the limits (3% / 1.25 =
# 2.4%, shared 2.0% top and 0.4% partition).
set file [open signoff/$level.limits.toml]
set limits [read $file]
close $file
if {![regexp {\nir_drop_pct = ([\d.]+)} $limits -> limit_pct]} {
  error "signoff/$level.limits.toml: no ir_drop_pct"
}

set failed 0
set summary [open $out/ir_shift.txt w]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources_file $out/sources_$net.csv
  set sources [open $sources_file w]
  if {[dict exists $bumps $net]} {
    # A source must meet a wire of its own net, or the solver would tie it
    # to the nearest node of the net wherever that lies.
    set wires {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $grid_pin_layer} {
          lappend wires [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
        }
      }
    }
    set stray {}
    foreach point [dict get $bumps $net] {
      lassign $point x y
      set half [expr {$source_size / 2}]
      set met 0
      foreach wire $wires {
        lassign $wire x0 y0 x1 y1
        if {$x0 < $x + $half && $x1 > $x - $half && $y0 < $y + $half && $y1 > $y - $half} {
          set met 1
          break
        }
      }
      if {!$met} {
        lappend stray "($x, $y)"
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}$point $source_size $volts]
    }
    if {[llength $stray] > 0} {
      incr failed
      set line "ir_shift FAIL $net: [llength $stray] of [llength [dict get $bumps $net]] sources meet no $net wire on $grid_pin_layer: [join $stray {, }]"
      puts $line
      puts $summary $line
    }
  } else {
    foreach point [pin_sources $net] {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}$point $volts]
    }
  }
  close $sources

  set voltage_file $out/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner tt -vsrc $sources_file -voltage_file $voltage_file

  # Worst drop at a cell or macro pin, from the solver's voltage file, whose
  # first line names the columns and whose last column is the voltage
  set file [open $voltage_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![string match "*,Voltage" [lindex $lines 0]]} {
    error "$voltage_file: unexpected header: [lindex $lines 0]"
  }
  set worst -1.0
  set place ""
  set pins 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 4 || ![string is double -strict [string trim [lindex $fields end]]]} {
      error "$voltage_file: unread line: $line"
    }
    set voltage [string trim [lindex $fields end]]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set place [string trim [join [lrange $fields 0 end-1] ,]]
    }
  }
  if {$pins == 0} {
    error "$voltage_file: no pin voltages"
  }
  set drop_pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "ir_shift %s %s: %.3f %% (limit %s %%), %.2f mV at %s, %d pins" \
    $verdict $net $drop_pct $limit_pct [expr {$worst * 1e3}] $place $pins]
  puts $line
  puts $summary $line
}
close $summary

if {$failed} {
  exit 1
}
