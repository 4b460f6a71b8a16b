# Spare cells for later metal-only fixes, in clusters over the placed logic.
# They come after the clock tree, so that the tree is built over the logic
# alone, and go into free sites. Their flops sit behind clock gates hung on
# the nearest leaves, and join the chains beside their nearest scan flops.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts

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
# for the inputs. The legalizer then moves them into the nearest free sites.
set tie [[ord::get_db] findMaster $spare_tie_cell]
# scan_en behind its port buffer, whose net the repair at global route then
# buffers for the new loads
set scan_enable NULL
set port_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] getMaster] ne "NULL"} {
  foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set scan_enable [$iterm getNet]
    }
  }
}
set clock_net ""
foreach inst [$block getInsts] {
  if {[string match $spare_clock_driver [$inst getName]]} {
    set clock_net [[$inst findITerm Y] getNet]
  }
}
if {$clock_net eq "" || $clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no core clock net after $spare_clock_driver, or no buffered $scan_enable_port net"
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
      # The clock comes from the group's gate below, and the scan input
      # from the chain that takes the flop.
      [$inst findITerm D] connect [lindex $ties 1]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_scan]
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

# Spare flops behind clock gates. Neighbouring clusters are split in halves
# across their longer side until a group holds at most spare_gate_flops
# flops over at most spare_gate_span um (half-perimeter), so that one gate
# drives its net within the edge limit. One enable is a tie-low of the
# group's middle cluster, which a later change moves to that cluster's
# spare inverter to open the gate, and scan_en opens it in shift. The gate
# ORs its two enables, and scan_en goes on ENA and the tie on SE because the
# timer evaluates a gate whose ENA is a constant 0 as off whatever SE is,
# which would leave the flops unclocked in shift too.
proc flop_point {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_group {members} {
  global spare_gate_flops spare_gate_span
  set xs [lmap member $members {lindex $member 1 0}]
  set ys [lmap member $members {lindex $member 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $spare_gate_flops && $width + $height <= $spare_gate_span} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]
}

set members {}
for {set cluster 0} {$cluster < $index} {incr cluster} {
  set flop [$block findInst [format "spare%02d_flop" $cluster]]
  lappend members [list $cluster [flop_point $flop]]
}
set gate_master [[ord::get_db] findMaster $spare_gate_cell]
set leaves [lsort -unique [clock_leaves $clock_net]]
set gates 0
foreach group [split_group $members] {
  set points [lmap member $group {lindex $member 1}]
  lassign [middle $points] mx my
  foreach member $group {
    if {[lindex $member 1] eq [list $mx $my]} {
      set host [format "spare%02d" [lindex $member 0]]
    }
  }
  set name [format "spare_gate%02d" $gates]
  set gate [odb::dbInst_create $block $gate_master $name]
  set gated [odb::dbNet_create $block ${name}_clk]
  $gated setSigType CLOCK
  lassign [[$block findInst ${host}_flop] getLocation] host_x host_y
  set leaf ""
  set leaf_distance 0
  foreach net $leaves {
    lassign [net_driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $host_x) + abs($leaf_y - $host_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  [$gate findITerm CLK] connect $leaf
  set enable [$block findNet ${host}_low0]
  $enable setDoNotTouch 0
  [$gate findITerm SE] connect $enable
  $enable setDoNotTouch 1
  [$gate findITerm ENA] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach member $group {
    set flop [$block findInst [format "spare%02d_flop" [lindex $member 0]]]
    [$flop findITerm CLK] connect $gated
  }

  # beside the host cluster's last cell, legalized with the rest
  set last [$block findInst ${host}_flop]
  $gate setLocation [expr {$host_x + [[$last getMaster] getWidth]}] $host_y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  puts [format "spares: %s at %s on %s drives %d flops, %.1f um half-perimeter" $name $host [$leaf getName] [llength $group] \
    [expr {[tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]] \
      + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 1}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]]}]]
  incr gates
}
puts "spares: $gates clock gates ($spare_gate_cell) over $index spare flops"

# legal places for the clusters and gates, the rest moving as little as it can
detailed_placement
check_placement -verbose

# The chains are stitched again by the same strips, now with the spare
# flops at their legal places. Each chain keeps the net into its first scan
# input and the pin that its last flop drives towards scan_out (the port
# buffer's input), so the ports and their buffers stay as they are.
set chain_file $build/stitched_chains.txt
set file [open $chain_file]
set header [gets $file]
set chains {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> chain_in chain_out length]} {
    lappend chains [list $chain_in $chain_out {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chains end 2 [concat [lindex $chains end 2] [list $name]]
  } else {
    error "spares: unread line in $chain_file: $line"
  }
}
close $file

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# head nets, tail pins and the flops, spares among them, at their places
set heads {}
set tails {}
set flops {}
foreach chain $chains {
  lassign $chain chain_in chain_out names
  lappend heads [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  set last_output [[$block findInst [lindex $names end]] findITerm QN]
  set tail [$block findBTerm $chain_out]
  set driver [driver_of [$tail getNet]]
  if {$driver eq "NULL"} {
    error "spares: nothing drives $chain_out"
  }
  if {$driver ne $last_output} {
    # The port's buffer. The repair may have put inverter pairs between it
    # and the flop, which keep the flop's polarity and may drive other
    # loads, so the buffer's input moves and the pair stays.
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      error "spares: $chain_out is driven by [$buffer getName], not by a buffer"
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set tail $iterm
      }
    }
  }
  lappend tails $tail
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
for {set cluster 0} {$cluster < $index} {incr cluster} {
  set inst [$block findInst [format "spare%02d_flop" $cluster]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

# A ring_clk register must not end a chain (an unlisted crossing at
# scan_out), nor a spare flop, which keeps its smallest cell.
set chain_end_barred [dict create]
foreach register [get_cells [all_registers -clock ring_clk]] {
  dict set chain_end_barred [[sta::sta_to_db_inst $register] getName] 1
}
for {set cluster 0} {$cluster < $index} {incr cluster} {
  dict set chain_end_barred [format "spare%02d_flop" $cluster] 1
}

set old_links {}
set position 0
foreach item [chain_orders $flops [llength $chains] $chain_end_barred] {
  lassign $item order
  set net [lindex $heads $position]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $net} {
      if {[$scan_input getNet] ne "NULL"} {
        lappend old_links [[$scan_input getNet] getName]
      }
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  set tail [lindex $tails $position]
  if {[$tail getNet] ne $net} {
    lappend old_links [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
  }
  lset chains $position 2 [lmap flop $order {[lindex $flop 0] getName}]
  incr position
}

# Buffers and inverters that the repair put on a scan link alone now drive
# nothing.
proc remove_dead_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set buffer [$driver getInst]
  set input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $buffer
  remove_dead_buffers $input
}
set removed_before [llength [$block getInsts]]
foreach name [lsort -unique $old_links] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_buffers $net
  }
}
puts "spares: chains stitched again with the spare flops, [expr {$removed_before - [llength [$block getInsts]]}] scan link buffers removed"

# The chains with their spares, a hand-off view
set file [open $build/chains.txt w]
puts $file $header
foreach chain $chains {
  lassign $chain chain_in chain_out names
  puts $file "chain $chain_in $chain_out [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "spares: chains of [lsort -integer -unique [lmap chain $chains {llength [lindex $chain 2]}]] flops"

# the spare flops keep their cells from here on
for {set cluster 0} {$cluster < $index} {incr cluster} {
  [$block findInst [format "spare%02d_flop" $cluster]] setDoNotTouch 1
}

save_stage spares
