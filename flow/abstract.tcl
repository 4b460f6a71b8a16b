# Views of the placed partition for the top: LEF, or Liberty at one corner
source flow/setup.tcl
load_stage repair

set view $::env(VIEW)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

  # The top places the copies mirrored, which the LEF must allow.
  set file [open $build/views/$level.lef]
  set text [read $file]
  close $file
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
  set file [open $build/views/$level.lef w]
  puts -nonewline $file $text
  close $file
} else {
  write_timing_model -corner $view -library_name ${level}_$view $build/views/${level}_$view.lib
}
