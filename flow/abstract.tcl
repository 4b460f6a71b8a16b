# Views of the routed partition for the top: LEF, or Liberty at one corner.
# The clocks are propagated and the wires extracted, so the Liberty carries
# the partition's own clock tree latency, to which the top's tree is balanced.
source flow/setup.tcl
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
load_stage $stage

set view $::env(VIEW)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

if {$view eq "lef"} {
  # Whole layers blocked over the die also covered the pins, and the top's
  # router found no access to any of them. The shapes are kept within 1 um of
  # the edge and merged further in.
  write_abstract_lef -bloat_factor 10 -edge_detail 1 $build/views/$level.lef

  # The top places the copies mirrored, which the LEF must allow.
  set file [open $build/views/$level.lef]
  set text [read $file]
  close $file
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
  set file [open $build/views/$level.lef w]
  puts -nonewline $file $text
  close $file
} else {
  report_clock_min_period
  write_timing_model -corner $view -library_name ${level}_$view $build/views/${level}_$view.lib
}
