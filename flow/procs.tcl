# Helpers shared by the stages and the floorplan check

proc microns {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L. Returns "" for a cell
# with no scan twin or for a flop that must stay out of the chains.
proc scan_twin {inst} {
  global non_scan_patterns
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    return ""
  }
  foreach pattern $non_scan_patterns {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
}

# Side of a placed macro on which its signal pins lie
proc pin_face {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sums $nearest
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0
}

# Removes a net that nothing reads, and the cells that drove only it
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# A soft placement blockage in front of each SRAM's pin face
proc block_access_gaps {width} {
  set block [ord::get_db_block]
  set gap [expr {int($width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    switch [pin_face $inst] {
      west  { set area [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]] }
      south { set area [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]] }
      north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]] }
    }
    [odb::dbBlockage_create $block {*}$area] setSoft
  }
}

# Macros of one cell, in name order
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Places a macro with its top edge at or under a line. place_macro puts the
# pins on tracks and may round upwards, past the line.
proc place_below {name x top} {
  lassign [macro_size $name] width height
  set y [expr {$top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set inst [[ord::get_db_block] findInst $name]
  while {[microns [[$inst getBBox] yMax]] > $top} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
}

# Hold repair may use the kit's delay cells (HB*xp67), which stay banned
# everywhere else because they are too weak to drive a real load. One delay
# cell pads as much hold as three or four of the smallest buffers.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Leaf nets of a tree: nets below the root that reach register clock pins
# through the tree's buffers and inverters only
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Chain k takes the k-th strip of flops ({inst x y}) from the west, equal
# counts within one. It runs north through the strip's west half and back
# south through its east half, so both ends lie at the south edge by the
# scan ports. Gives each chain's order and whether its end was moved.
proc chain_orders {flops chains barred} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set start 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 -decreasing [lrange $strip $half end]]]

    # The core register nearest the end of the order moves to the end.
    set last [llength $order]
    while {[incr last -1] >= 0} {
      if {![dict exists $barred [[lindex $order $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain_orders: chain $chain holds no register that may end it"
    }
    set moved 0
    if {$last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      set moved 1
    }
    lappend orders [list $order $moved]
  }
  return $orders
}
