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
# four face the channel crossing. place_macro moves each copy by up to a track
# so that its pins lie on the top's tracks. Placed exactly, the copies had
# their pins between tracks and the router found no access to them, so the
# channels are set a little under 10 um to leave room for the move.
set east_x [expr {$band_width + $width + $channel_width}]
set north_y [expr {$height + $channel_height}]

# The north copies face the channel with M5 pins, which the router reaches by
# a via from an M6 track over them. Where an M6 track lay within a via's reach
# of a pin's inner end, the via's M5 enclosure ran past the pin into the
# partition's obstruction, a short that rerouting did not mend. So the copies
# move down by whole M4 tracks until an M6 track lies wholly inside the pins
# and none reaches past their inner end.
set tech [[ord::get_db] getTech]
set m4_pitch 0.048
set via_reach 0.027
set pin_depth 0.0
foreach mpin [[[[ord::get_db] findMaster dematch] findMTerm amp_valid] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_depth [expr {max($pin_depth, [microns [$box getDY]])}]
  }
}
set m6_tracks [lmap y [[$block findTrackGrid [$tech findLayer M6]] getGridY] {microns $y}]
proc pin_access_clear {bottom} {
  global pin_depth via_reach m6_tracks
  set inside 0
  foreach track $m6_tracks {
    if {$track - $via_reach < $bottom + $pin_depth && $track + $via_reach > $bottom + $pin_depth} {
      return 0
    }
    if {$track - $via_reach >= $bottom && $track + $via_reach <= $bottom + $pin_depth} {
      set inside 1
    }
  }
  return $inside
}
set north_y [expr {floor(($north_y - 0.012) / $m4_pitch) * $m4_pitch + 0.012}]
while {![pin_access_clear $north_y]} {
  set north_y [expr {$north_y - $m4_pitch}]
}
puts [format "floorplan: north copies at y %.3f um, channel %.3f um high" $north_y [expr {$north_y - $height}]]
set places [dict create \
  u_dematch0 [list $band_width 0] u_dematch1 [list $band_width $north_y] \
  u_dematch2 [list $east_x $north_y] u_dematch3 [list $east_x 0]]
dict for {name orientation} $partition_orientations {
  place_macro -macro_name $name -location [dict get $places $name] -orientation $orientation
}

# Deinterleaver files in two columns and two rows at the band's north end,
# under the LLR pins. The rows stand by different VDD bumps.
set files [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $files 0]] file_width file_height
# Each file's west edge sits half an M5 pitch past an M5 track, so that no
# M5 track crosses its pins. With a track over a pin, the router reached the
# pin by a via whose M4 patch ran into the file's supply bars, 48 nm inside.
set m5_pitch 0.048
proc between_tracks {x} {
  global m5_pitch
  expr {ceil(($x - $m5_pitch / 2) / $m5_pitch) * $m5_pitch + $m5_pitch / 2}
}
set first_x [between_tracks $access_gap]
set second_x [between_tracks [expr {$first_x + $file_width + $access_gap}]]
set top $die_height
foreach {first second} $files {
  place_below $first $first_x $top
  place_below $second $second_x $top
  set top [expr {$top - $file_height - $sram_row_gap}]
}
block_access_gaps $access_gap

# ports by interface
set edge_name {north top south bottom east right west left}
foreach region [pin_regions $block] {
  lassign $region edge from to ports
  set_io_pin_constraint -region [dict get $edge_name $edge]:$from-$to -pin_names $ports
}
# No pin at the north and south edges under an M5 strap pair, where the
# rails' via stacks leave M3 pads at the die edge
set strap_period [expr {[info exists m5_strap_pitch] ? $m5_strap_pitch : $strap_pitch}]
set excluded {}
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $strap_period}]} {
  set from [expr {max(0.0, $x + 0.2)}]
  set to [expr {min($die_width, $x + 0.712)}]
  lappend excluded -exclude top:$from-$to -exclude bottom:$from-$to
}
place_pins -hor_layers $pin_layers_ew -ver_layers $pin_layers_ns \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$excluded

# A soft blockage over the west part of the horizontal channel. Left free, the
# placer spread the demapper from the band into it, and the channel's 10 um
# carry only about 375 horizontal tracks to the east, so global routing
# overflowed at its mouth. The east part by the crossing stays open for the
# dealer, the merger and the partitions' amplitude pins.
set dbu [$block getDbUnitsPerMicron]
set channel_blockage [odb::dbBlockage_create $block \
  [expr {round($band_width * $dbu)}] [expr {round($height * $dbu)}] \
  [expr {round(($band_width + 0.6 * $width) * $dbu)}] [expr {round($north_y * $dbu)}]]
$channel_blockage setSoft
