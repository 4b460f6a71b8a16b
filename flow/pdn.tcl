# Power grid
source flow/setup.tcl
load_stage tap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A level may ask for M5 straps denser than M6, for its short rows between
# macros.
if {![info exists m5_strap_pitch]} {
  set m5_strap_pitch $strap_pitch
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top only: dense M7 over the partitions, which join it from their M6
# pins, a dense M8 mesh of both nets, and M9 straps as wide as a bump
# through every bump. VDD and VSS bumps alternate by column, so each set of
# M9 straps repeats every two bump pitches. Every M7 strap meets M8 within
# a few microns, because a long M7 run to a sparse M8 cost most of the drop.
# The cut pitches keep the via arrays above M6 at the spacing that the
# rules ask for.
if {[info exists bump_pitch]} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 1.0
  set step [expr {($bump_width - 2 * $bump_strap_width) / ($bump_straps - 1)}]
  # A strap west of the die edge starts the pattern at its VSS twin instead.
  for {set strap 0} {$strap < $bump_straps} {incr strap} {
    set offset [expr {$bump_offset_x + ($strap - ($bump_straps - 1) / 2.0) * $step}]
    set first POWER
    if {$offset < 0} {
      set offset [expr {$offset + $bump_pitch}]
      set first GROUND
    }
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -starts_with $first \
      -spacing [expr {$bump_pitch - $bump_strap_width}] -pitch [expr {2 * $bump_pitch}] -offset $offset
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells dematch -halo $macro_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
}

# SRAM supply pins are M4 bars across the macro. A core strap every 5.4 um
# crosses a narrow macro once or twice, too few for its current, so each
# SRAM gets its own fine M5 straps up to the M6 grid.
define_pdn_grid -name srams -macro -cells {fake.*} -halo $macro_halo
if {![info exists sram_strap_pitch]} {
  set sram_strap_pitch 0.96
}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing [expr {$sram_strap_pitch / 2 - 0.12}] \
  -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
global_connect

# Every rail, strap and macro pin must reach the grid's pins. Cells are not
# placed yet, so their pins are judged again at detailed placement.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
