# Clock tree, then setup and hold repair on propagated clocks
source flow/setup.tcl
load_stage repair

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer

# The platform's clock wire value (51 ohm/um) is far above what the tree is
# routed on. The tree runs on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Every port gets a buffer. Sign-off asks for one at each port that
# switches, and its delay also covers the hold of ring_in_* against
# scan_clk, which the flow SDC does not time.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins come off the root net before the tree is built. Left on,
# the tree builder puts them on a macro tree of their own that arrives well
# ahead of the registers, and hold repair then pays for the gap at every
# table input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $sram_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Bounds on skew and sink slew, where the tree builder takes them, come
# from the make include.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis {*}$tree_options

# Each SRAM clock pin gets a small buffer of its own, driven from the
# parent net of the leaf buffer nearest to it. A table clock pin loads
# 25 fF, as much as 70 flops, so on a shared leaf it broke the clock slew
# limit. Beside its leaf buffer it made a cluster of strong clock cells with
# a worse IR drop, and a copy of the leaf buffer (BUFx8) at the row end by
# the macro set the worst drop of both rails. So the buffer now stands a
# little way into the rows past the macro's halo, and a second buffer of
# one macro two rows below the first, where the two share no rail.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_gap [expr {round(($macro_halo + $sram_clock_buffer_gap) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row_of [dict create]
set leaves_of [dict create]
foreach item $sram_clocks {
  set root [lindex $item 1]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [lsort -unique [clock_leaves $root]]
  }
}
set added 0
foreach item $sram_clocks {
  lassign $item iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root] {
    lassign [net_driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isOutputSignal]} {
      set leaf_buffer [$leaf_pin getInst]
    }
  }
  foreach buffer_pin [$leaf_buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      set parent [$buffer_pin getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$added]
  set net [odb::dbNet_create $block sram_clock_$added]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $parent
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  if {[dict exists $first_row_of [$macro getName]]} {
    set y [expr {[dict get $first_row_of [$macro getName]] - 2 * $row_height}]
  } else {
    dict set first_row_of [$macro getName] $y
  }
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$x - [$buffer_master getWidth] - $buffer_gap}]
  } else {
    set buffer_x [expr {$x + $buffer_gap}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr added
  puts [format "cts: %s/%s on %s beside %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$leaf_buffer getName]]
}
detailed_placement

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew -digits 1

# Hold is repaired once, on global routes. Repaired here too, on estimated
# wires, paths got a first hold cell here and a second one at global
# routing: at the top 1,261 paths held 3,229 hold cells in release 1.0.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage cts
