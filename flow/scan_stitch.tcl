# Scan chains stitched by placement
source flow/setup.tcl
load_stage place

set block [ord::get_db_block]

proc port_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flops that must not end a chain. A ring_clk register there would be an
# unlisted crossing, because scan_out is timed on core_clk in func. No chain
# can start on a synchronizer, whose stages are never scan flops.
set chain_end_barred [dict create]
foreach register [get_cells [all_registers -clock ring_clk]] {
  dict set chain_end_barred [[sta::sta_to_db_inst $register] getName] 1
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

set lengths {}
set moved 0
set definitions {}
set chain 0
foreach item [chain_orders $flops $chains $chain_end_barred] {
  lassign $item order end_moved
  incr moved $end_moved
  lappend lengths [llength $order]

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
  incr chain
}

# Chain definitions before the spare flops join them, one line per chain
# with its ports and length, then its flops from scan input to scan output.
# Each flop's SI takes the previous flop's QN, so the data inverts at every
# flop.
set file [open $build/stitched_chains.txt w]
puts $file "# level $level, [llength $definitions] chains, SI from the previous QN"
foreach definition $definitions {
  lassign $definition scan_in scan_out names
  puts $file "chain $scan_in $scan_out [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts "scan_stitch: $chains chains, lengths [lsort -integer -unique $lengths], $moved ends moved off ring_clk registers"

save_stage scan_stitch
