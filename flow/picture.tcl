# Layout picture from the placed DEF
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl
source flow/procs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, blockages and pins, without the supply straps
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
