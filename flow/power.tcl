# Power at the typical corner, with the SRAM figures of the specification
source flow/setup.tcl
load_stage repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# The SRAM views carry no clock-pin energy, so the design's sum holds only
# their leakage and data-pin energy, and each SRAM's figure is added to it.
set corner [sta::find_corner tt]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
file mkdir $reports
report_power -corner tt > $reports/power.rpt
set design_w [lindex [sta::design_power $corner] 3]

set srams {}
set sram_mw 0.0
foreach {cell milliwatts} $sram_power_mw {
  foreach name [macros_of $cell] {
    lappend srams $name
    set sram_mw [expr {$sram_mw + $milliwatts}]
  }
}
report_power -corner tt -instances [get_cells $srams] -digits 4 > $reports/power_srams.rpt

set file [open $reports/power.txt w]
puts $file [format "design_mw %.3f srams_mw %.3f" [expr {$design_w * 1e3}] $sram_mw]
close $file
puts [format "power: design %.3f mW, SRAM figures %.3f mW" [expr {$design_w * 1e3}] $sram_mw]
