# Static IR drop of the top, fed at the bumps, at the typical corner
source flow/setup.tcl
load_stage repair

set reports $build/reports
file mkdir $reports

# The platform gives M8 and M9 no resistance, so the solver would stop.
# These are the extraction rules' values per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# Each partition draws its own measured power through its pins, and each
# SRAM its figure from the specification.
set file [open build/dematch/reports/power.txt]
array set partition [read $file]
close $file
set partition_w [expr {($partition(design_mw) + $partition(srams_mw)) * 1e-3}]
foreach name [macros_of dematch] {
  set_pdnsim_inst_power -inst $name -power $partition_w -corner tt
}
foreach {cell milliwatts} $sram_power_mw {
  foreach name [macros_of $cell] {
    set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}] -corner tt
  }
}

# Bumps on a 50 um pitch over the die, VDD in even columns, VSS in odd ones
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set supply 0.7
foreach {net first volts} [list VDD 0 $supply VSS 1 0.0] {
  set sources [open $reports/bumps_$net.csv w]
  for {set column $first} {$bump_offset_x + $column * $bump_pitch < $width} {incr column 2} {
    for {set row 0} {$bump_offset_y + $row * $bump_pitch < $height} {incr row} {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
        [expr {$bump_offset_x + $column * $bump_pitch}] [expr {$bump_offset_y + $row * $bump_pitch}] \
        $bump_width $volts]
    }
  }
  close $sources
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -vsrc $reports/bumps_$net.csv \
    -voltage_file $reports/ir_$net.csv
}
puts [format "ir: partition %.3f mW each" [expr {$partition_w * 1e3}]]
