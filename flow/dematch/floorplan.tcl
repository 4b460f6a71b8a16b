# Partition floorplan: size from the netlist, tables on the outer edges,
# buffer and top table by the crossing corner, ports by interface.

set block [ord::get_db_block]

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The top is 1.5:1 with a west band and a channel between the 2 x 2
# partitions, so the partition width follows from its height:
#   band + 2 w + channel = aspect * (2 h + channel)
# We look for the height at which cells, taps and macros fill the core to
# the target. A tap takes one cell of 0.054 x 0.27 about every tap_distance.
set tap_area_per_um2 [expr {0.054 * 0.27 / (0.27 * $tap_distance / 2.0)}]
proc partition_width {height} {
  global top_band top_channel top_aspect
  expr {($top_aspect * (2 * $height + $top_channel) - $top_band - $top_channel) / 2}
}
set low 20.0
set high 400.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2}]
  set core_width [expr {[partition_width $height] - 2 * $core_margin}]
  set core_height [expr {$height - 2 * $core_margin}]
  set core_area [expr {$core_width * $core_height}]
  set needed [expr {$cell_area + $macro_area + $core_area * $tap_area_per_um2}]
  if {$needed / $core_area > $target_utilization} {
    set low $height
  } else {
    set high $height
  }
}

# Whole rows, an even count, and whole sites
set rows [expr {2 * int(ceil(($high - 2 * $core_margin) / 0.54))}]
set core_height [expr {$rows * 0.27}]
set sites [expr {int(ceil(([partition_width $high] - 2 * $core_margin) / 0.054))}]
set core_width [expr {$sites * 0.054}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

# A frozen outline stands in for the derived one, if the netlist fits it at
# the target utilization; one that needs more room stops the stage.
if {[info exists frozen_outline]} {
  lassign $frozen_outline frozen_width frozen_height
  if {$die_width > $frozen_width + 1e-6 || $die_height > $frozen_height + 1e-6} {
    puts [format "floorplan: the netlist needs %.3f x %.3f um, over the frozen outline %.3f x %.3f um" \
      $die_width $die_height $frozen_width $frozen_height]
    exit 1
  }
  set die_width $frozen_width
  set die_height $frozen_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "floorplan: frozen outline %.3f x %.3f um, %.1f%% of the core at the floorplan" \
    $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area + $core_width * $core_height * $tap_area_per_um2) / ($core_width * $core_height)}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

set lane_tables [macros_of fakeram7_256x32]
set middle_tables [macros_of fakeram_256x64]
set top_table [macros_of fakeram7_128x64]
set buffer [macros_of fakeregfile_64x64]

# Tables stand on the south edge, pin face west, each behind its own access
# gap. The middle tables sit at both ends so that each walker lies between
# its table and the lanes.
set south_row [concat [lindex $middle_tables 0] $lane_tables [lrange $middle_tables 1 end]]
set x $core_left
foreach name $south_row {
  set x [expr {$x + $access_gap}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + [lindex [macro_size $name] 0]}]
}

# Buffer and top table hang from the north edge near the crossing corner,
# with room east of them for the port registers and the packer.
set buffer_x [expr {$core_right - $port_room - [lindex [macro_size $buffer] 0]}]
place_below $buffer $buffer_x $core_top
set top_x [expr {$buffer_x - $access_gap - [lindex [macro_size $top_table] 0]}]
place_below $top_table $top_x $core_top

# Access gaps: soft blockages keep global placement out, so the pins stay
# reachable, while hold buffers may still be legalized there later.
block_access_gaps $access_gap

# ports by interface
set edge_name {north top south bottom east right west left}
foreach region [pin_regions $block] {
  lassign $region edge from to ports
  set_io_pin_constraint -region [dict get $edge_name $edge]:$from-$to -pin_names $ports
}
place_pins -hor_layers $pin_layers_ew -ver_layers $pin_layers_ns \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
