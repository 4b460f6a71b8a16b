# Top floorplan: a west band for the demapper and deinterleaver, and the
# four partitions as a 2 x 2 cluster around one crossing of two channels.

set block [ord::get_db_block]

# die from the partition outline
lassign [partition_size] width height
set die_width [expr {$band_width + 2 * $width + $channel_width}]
set die_height [expr {2 * $height + $channel_height}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $width $height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# The copies are mirrored so that the amplitude, word and clock pins of all
# four face the channel crossing.
set east_x [expr {$band_width + $width + $channel_width}]
set north_y [expr {$height + $channel_height}]
set places [dict create \
  u_dematch0 [list $band_width 0] u_dematch1 [list $band_width $north_y] \
  u_dematch2 [list $east_x $north_y] u_dematch3 [list $east_x 0]]
dict for {name orientation} $partition_orientations {
  place_macro -macro_name $name -location [dict get $places $name] -orientation $orientation -exact
}

# Deinterleaver files in two columns and two rows at the band's north end,
# under the LLR pins. The rows stand by different VDD bumps.
set files [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $files 0]] file_width file_height
set top $die_height
foreach {first second} $files {
  place_below $first $access_gap $top
  place_below $second [expr {2 * $access_gap + $file_width}] $top
  set top [expr {$top - $file_height - $sram_row_gap}]
}
block_access_gaps $access_gap

# ports by interface
set edge_name {north top south bottom east right west left}
foreach region [pin_regions $block] {
  lassign $region edge from to ports
  set_io_pin_constraint -region [dict get $edge_name $edge]:$from-$to -pin_names $ports
}
place_pins -hor_layers $pin_layers_ew -ver_layers $pin_layers_ns \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
