# Tap and end cells, and taps in the short rows that tapcell leaves bare
source flow/setup.tcl
load_stage scan_swap

set block [ord::get_db_block]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in narrow channels and beside macros are shorter than the tap pitch
# and can come out of tapcell with no tap. Each such row gets one at its
# west end and then one every tap distance.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set pitch [expr {int($tap_distance * [$block getDbUnitsPerMicron])}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set inside 1
      }
    }
  }
  if {$inside} {
    continue
  }
  for {set x [$box xMin]} {$x + [$tap_master getWidth] <= [$box xMax]} {incr x $pitch} {
    set inst [odb::dbInst_create $block $tap_master row_tap_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "tap: $added taps added in short rows"

save_stage tap
