# Libraries, corners and wire values for every stage

set level $::env(LEVEL)
set build build/$level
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
  # The repair's cures against crosstalk stay off. They sharpened the edges of
  # every net of the top, which holds hardened blocks, to the router's own
  # 71 ps noise target, and put 7,741 buffers on 7,412 nets in release 1.0,
  # nearly all of them short nets in the band. Sign-off times without
  # crosstalk and sets no noise limit; the Liberty and SDC limits of slew,
  # capacitance and fanout are still repaired.
  set_signoff_parts -noise_cures 0
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

source flow/procs.tcl
