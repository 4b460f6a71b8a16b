# Spare cells for later metal-only fixes, in clusters over the placed logic
source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# Logic cells at their global places, and those of the control units
set logic {}
set control {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend logic $point
  set name [$inst getName]
  set unit 0
  foreach pattern $spare_control_patterns {
    if {[string match $pattern $name]} {
      set unit 1
    }
  }
  foreach pattern $spare_storage_patterns {
    if {[string match $pattern $name]} {
      set unit 0
    }
  }
  if {$unit} {
    lappend control $point
  }
}

# The standard-cell area, every two microns along each row outside the
# macros and partitions, where later stages add buffers and hold cells
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set area {}
set step [expr {2 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach macro $blocks {
      if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend area [list [microns $x] [microns $y]]
    }
  }
}

# Points in squares of a pitch, grouped by square
proc squares {points pitch} {
  global core_x core_y
  set groups [dict create]
  foreach point $points {
    lassign $point x y
    set key [list [expr {int(floor(($x - $core_x) / $pitch))}] [expr {int(floor(($y - $core_y) / $pitch))}]]
    dict lappend groups $key $point
  }
  return $groups
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# The member of a group nearest its centroid, so that a site never falls
# into a macro between two parts of its group
proc middle {points} {
  lassign [centroid $points] x y
  set best ""
  set best_distance 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc nearest {point sites} {
  lassign $point x y
  set best 1e9
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The control units first, at the fine pitch, then every square of the
# coarse pitch that still holds cells, and last any that holds standard-cell
# area, beyond reach of a cluster. A cluster goes to the cell or point of
# area nearest the centroid of those that it serves.
set sites {}
dict for {key points} [squares $control $spare_control_pitch] {
  if {[llength $points] >= $spare_min_cells} {
    lappend sites [middle $points]
  }
}
set control_sites [llength $sites]
foreach {points least} [list $logic $spare_min_cells $area 1] {
  dict for {key group} [squares $points $spare_pitch] {
    while 1 {
      set far {}
      foreach point $group {
        if {[nearest $point $sites] > $spare_reach} {
          lappend far $point
        }
      }
      if {[llength $far] < $least} {
        break
      }
      lappend sites [middle $far]
      set group $far
    }
  }
}

# Each cluster is one row of cells, centred on its site, with two tie cells
# for the inputs. Legalization in the repair stage moves them into rows.
set tie [[ord::get_db] findMaster $spare_tie_cell]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set clock_net ""
foreach inst [$block getInsts] {
  if {[string match $spare_clock_driver [$inst getName]]} {
    set clock_net [[$inst findITerm Y] getNet]
  }
}
if {$clock_net eq "" || $clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no core clock net after $spare_clock_driver, or no $scan_enable_port net"
}
set row_height [expr {int(0.27 * $dbu)}]
set index 0
set cells 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare%02d" $index]
  set width 0
  foreach {function cell} $spare_mix {
    incr width [[[ord::get_db] findMaster $cell] getWidth]
  }
  incr width [expr {2 * [$tie getWidth]}]
  set cursor [expr {int($x * $dbu) - $width / 2}]
  set row [expr {int($y * $dbu) / $row_height * $row_height}]

  set ties {}
  foreach side {0 1} {
    set inst [odb::dbInst_create $block $tie ${prefix}_tie$side]
    set net [odb::dbNet_create $block ${prefix}_low$side]
    [$inst findITerm L] connect $net
    $inst setLocation $cursor $row
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor [$tie getWidth]
    lappend ties $net
  }

  set inputs 0
  foreach {function cell} $spare_mix {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    $inst setLocation $cursor $row
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    incr cells
    if {[string match SDF* $cell]} {
      # The flop stays free of dont_touch, or the tree builder cannot
      # reach its clock pin. Its scan input loops back until stitching.
      [$inst findITerm D] connect [lindex $ties 1]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
      set output [odb::dbNet_create $block ${prefix}_scan]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {$inputs % 2}]]
        incr inputs
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr index
}
puts [format "spares: %d clusters (%d over control logic), %d cells and %d tie cells" \
  $index $control_sites $cells [expr {2 * $index}]]

save_stage spares
