# A stage's database as DEF, for the early sign-off run, pictures and checks
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
write_def $build/$stage.def
