# Scan chains stitched by placement
source flow/setup.tcl
load_stage spares

set block [ord::get_db_block]

proc port_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flops that must not end a chain. A ring_clk register there would be an
# unlisted crossing, because scan_out is timed on core_clk in func. A spare
# flop keeps its smallest cell, so it could not drive the port's wire. No
# chain can start on a synchronizer, whose stages are never scan flops.
set chain_end_barred [dict create]
foreach register [get_cells [all_registers -clock ring_clk]] {
  dict set chain_end_barred [[sta::sta_to_db_inst $register] getName] 1
}
foreach inst [$block getInsts] {
  if {[string match spare*_flop [$inst getName]]} {
    dict set chain_end_barred [$inst getName] 1
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# This level's own chains are those whose scan input drives nothing yet. At
# the top the others pass through to the partitions.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp "^${scan_in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  lappend inputs [list $index [port_x $bterm]]
  lappend outputs [list $index [port_x $scan_out]]
}
set chains [llength $inputs]

# chain ports, west to east
set inputs [lmap item [lsort -integer -index 1 $inputs] {lindex $item 0}]
set outputs [lmap item [lsort -integer -index 1 $outputs] {lindex $item 0}]
set count [llength $flops]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan_stitch: $chains scan inputs and [llength $outputs] scan outputs"
}
if {$count > $chains * $max_chain_length} {
  error "scan_stitch: $count flops do not fit $chains chains of $max_chain_length"
}

# Chain k takes the k-th strip of flops from the west, equal counts within
# one. It runs north through the strip's west half and back south through
# its east half, so both ends lie at the south edge by the scan ports.
set flops [lsort -integer -index 1 $flops]
set start 0
set lengths {}
set moved 0
set definitions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 -decreasing [lrange $strip $half end]]]

  # The core register nearest the end of the order moves to the end.
  set last [llength $order]
  while {[incr last -1] >= 0} {
    if {![dict exists $chain_end_barred [[lindex $order $last 0] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain holds no register that may end it"
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    incr moved
  }

  set scan_in [$block findBTerm "$scan_in_port\[[lindex $inputs $chain]\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach item $order {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # The port's tie-off and its buffers go, then the port joins the last flop.
  set scan_out [$block findBTerm "$scan_out_port\[[lindex $outputs $chain]\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  remove_dead_drivers $old

  lappend definitions [list [$scan_in getName] [$scan_out getName] \
    [lmap item $order {[lindex $item 0] getName}]]
}

# Chain definitions, a hand-off view: one line per chain with its ports and
# length, then its flops from scan input to scan output. Each flop's SI
# takes the previous flop's QN, so the data inverts at every flop.
set file [open $build/chains.txt w]
puts $file "# level $level, [llength $definitions] chains, SI from the previous QN"
foreach definition $definitions {
  lassign $definition scan_in scan_out names
  puts $file "chain $scan_in $scan_out [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "scan_stitch: $chains chains, lengths [lsort -integer -unique $lengths], $moved ends moved off ring_clk registers and spares"

# Spare flops keep their cell from here on. The clock tree stage frees them
# while the tree is built, because the tree builder skips a dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage scan_stitch
