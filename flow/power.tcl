# Power at the typical corner, with the SRAM figures of the specification
source flow/setup.tcl
load_stage repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# The kit's SRAM views carry placeholder clock energy, so each SRAM's own
# power is taken off the sum and its figure counted instead.
set corner [sta::find_corner tt]
report_power > $build/reports/power.rpt
set total [lindex [sta::design_power $corner] 3]
set sram_mw 0.0
foreach {cell milliwatts} $sram_power_mw {
  foreach name [macros_of $cell] {
    set total [expr {$total - [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]}]
    set sram_mw [expr {$sram_mw + $milliwatts}]
  }
}
set file [open $build/reports/power.txt w]
puts $file [format "cells_mw %.3f srams_mw %.3f" [expr {$total * 1e3}] $sram_mw]
close $file
puts [format "power: cells %.3f mW, SRAMs %.3f mW" [expr {$total * 1e3}] $sram_mw]
