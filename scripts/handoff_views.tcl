# A routed level's abstract LEF, or its Liberty at one corner, for the chip

set level $::env(LEVEL)
set view $::env(VIEW)
set output $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# The top's partitions are read from the views that ship with it, which
# need not be the ones the layout last wrote.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set abstract $::env(PARTITION_VIEWS)
}

set_thread_count $::env(NUM_THREADS)

# One corner a session. With two loaded, the fast view took the slow
# clock to output.
if {$view ne "lef"} {
  define_corners $view
  set tag [string toupper $view]
  foreach vt {R L SL} {
    read_liberty -corner $view $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $view $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $view $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $view $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $view $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach lib [macro_libs $view] {
    read_liberty -corner $view $lib
  }
}

set ::clock_tree_built 1
read_db $::env(LAYOUT_DB)

# The pin shapes are kept within 1 um of the edge and the rest merged, as
# for the partition, so that the chip's router can reach every pin.
if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 10 -edge_detail 1 $output
  exit
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(LAYOUT_SPEF)
report_clock_min_period
write_timing_model -corner $view -library_name ${level}_$view $output
