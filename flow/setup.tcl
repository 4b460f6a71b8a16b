# Libraries, corners and wire values for every stage

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl

set_thread_count $::env(NUM_THREADS)

# Corners: SS for setup, FF for hold, TT for power. A partition's timing
# view is written with one corner loaded, or it would mix the two.
set corners {ss ff}
if {[info exists ::env(VIEW)] && $::env(VIEW) in {ss tt ff}} {
  set corners $::env(VIEW)
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_sdc $::env(SDC)
  set_wire_values
}

proc set_wire_values {} {
  global platform dont_use_cells
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  # Settings of the layout tool's own, from the make include
  # (tools/layout.mk), such as the repair's cures against crosstalk
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
  }
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

source flow/procs.tcl
