# Holds a placed level and the flow's settings to the floorplan and scan targets

set level $::env(LEVEL)
set def $::env(DEF)
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl
source flow/procs.tcl

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}
proc pass {message} {
  puts "ok   $message"
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# MACRO_LEFS replaces the level's macro views, for test cases.
set views [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : [macro_lefs]}]
foreach lef $views {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer = "(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer = "(\w+)"} $limits -> supply_layer]} {
  fault "routing layers not found in signoff/$level.limits.toml"
} else {
  foreach {setting wanted} [list max_routing_layer $top_layer max_clock_layer $top_layer \
                              grid_pin_layer $supply_layer] {
    if {[set $setting] ne $wanted} {
      fault "$setting is [set $setting], the limit is $wanted"
    } else {
      pass "$setting $wanted"
    }
  }
}
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]

# utilization: cells, taps and macros over the core
if {[info exists utilization_window]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [master_area $master]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$used / $core_area}]
  lassign $utilization_window low high
  set text [format "utilization %.1f%%, window %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} {
    fault $text
  } else {
    pass $text
  }
}

# macro count per cell
regexp {BOTTOM_LANES\s*=\s*(\d+)} [read [open rtl/palatka_pkg.sv]] -> lanes
set counts [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counts [[$inst getMaster] getName]
    lappend macros $inst
  }
}
set expected [expected_macros $lanes]
foreach cell [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
  set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
  set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
  if {$have != $want} {
    fault "$have of $cell, $want expected"
  } else {
    pass "$have of $cell"
  }
}

# SRAMs of the block at the top: its own and those of each placed partition,
# counted in the partition's DEF. Each partition holds the buffer, one table
# a lane and three count tables, and the top four register files.
if {[dict exists $expected dematch]} {
  regexp {set macro_cells \{([^\}]*)\}} [read [open flow/dematch/settings.tcl]] -> partition_srams
  proc expected_block_srams {lanes} {
    expr {4 + 4 * (4 + $lanes)}
  }
  set partition_def [expr {[info exists ::env(PARTITION_DEF)] ? $::env(PARTITION_DEF) : ""}]
  set in_partition 0
  set copies [expr {[dict exists $counts dematch] ? [dict get $counts dematch] : 0}]
  if {$partition_def eq "" || ![file readable $partition_def]} {
    fault "no partition DEF to count its SRAMs (PARTITION_DEF '$partition_def')"
  } else {
    set inside 0
    set parsed 0
    foreach line [split [read [open $partition_def]] "\n"] {
      if {[regexp {^COMPONENTS \d+ ;} $line]} {
        set inside 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        set inside 0
      } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        incr parsed
        if {$master in $partition_srams} {
          incr in_partition
        }
      }
    }
    set own 0
    dict for {cell count} $counts {
      if {$cell ne "dematch"} {
        incr own $count
      }
    }
    set total [expr {$own + $copies * $in_partition}]
    set want [expected_block_srams $lanes]
    set text "$total SRAMs in the block, $own at the top and $copies x $in_partition in the partitions"
    if {$parsed == 0} {
      fault "no components read from $partition_def"
    } elseif {$total != $want} {
      fault "$text, $want expected"
    } else {
      pass $text
    }
  }
}

# macros: orientation, legality, keep-outs and the access gap
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Gap between two boxes along x and along y, negative where they overlap
proc gaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [corners [$blockage getBBox]]
}
set halo [expr {int($macro_halo * $dbu)}]
set gap [expr {int($access_gap * $dbu)}]
# Rows hold the keep-out always, and cells too once they are legal.
set cells {}
foreach row [$block getRows] {
  lappend cells [list [$row getName] [corners [$row getBBox]]]
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cells [list [$inst getName] [corners [$inst getBBox]]]
    }
  }
}
set before $faults
set nearest ""
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set allowed {}
  foreach {pattern orients} $macro_orientations {
    if {[string match $pattern $name]} {
      set allowed $orients
      break
    }
  }
  if {$orient ni $allowed} {
    fault "$name is $orient, allowed $allowed"
  }
  if {![$inst isFixed]} {
    fault "$name is not fixed"
  }
  if {![inside [corners $box] [corners $core]]} {
    fault "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fault "$name overlaps [$other getName]"
    }
  }
  set intruders 0
  set outline [corners $box]
  foreach cell $cells {
    lassign [gaps [lindex $cell 1] $outline] along_x along_y
    set clearance [expr {max($along_x, $along_y)}]
    if {$clearance < $halo} {
      incr intruders
    }
    if {$nearest eq "" || $clearance < $nearest} {
      set nearest $clearance
    }
  }
  if {$intruders > 0} {
    fault "$intruders rows or cells within the $macro_halo um keep-out of $name"
  }

  # Partitions have pins on every edge and no access gap.
  if {[[$inst getMaster] getName] eq "dematch"} {
    continue
  }
  set face [pin_face $inst]
  switch $face {
    west  { set strip [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]] }
    south { set strip [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]] }
  }
  if {![inside $strip [corners $core]]} {
    fault "$name: the access gap in front of its $face pin face leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [corners [$other getBBox]]]} {
      fault "$name: [$other getName] stands in its access gap"
    }
  }
  set covered 0
  foreach area $blockages {
    if {[inside $strip $area]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "$name: no placement blockage over its $access_gap um access gap ($face)"
  }
}
if {$faults == $before} {
  set text "[llength $macros] macros in orientation, apart, with keep-outs and access gaps"
  if {$nearest ne ""} {
    append text [format ", nearest row or cell %.3f um from a macro" [microns $nearest]]
  }
  pass $text
}

# channels between partitions: the gap between two partitions that face each
# other with nothing between them
set channel_limit 10.0
set partitions {}
foreach inst $macros {
  if {![string match fake* [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
set widths {}
for {set i 0} {$i < [llength $partitions]} {incr i} {
  set first [lindex $partitions $i]
  foreach second [lrange $partitions $i+1 end] {
    set a [corners [$first getBBox]]
    set b [corners [$second getBBox]]
    lassign [gaps $a $b] along_x along_y
    if {$along_x >= 0 && $along_y < 0} {
      set width $along_x
      set strip [list [expr {min([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
                   [expr {max([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
    } elseif {$along_y >= 0 && $along_x < 0} {
      set width $along_y
      set strip [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 3], [lindex $b 3])}] \
                   [expr {min([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
    } else {
      continue
    }
    set between 0
    foreach other $partitions {
      if {$other ne $first && $other ne $second && [overlap $strip [corners [$other getBBox]]]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set width [microns $width]
    lappend widths $width
    if {$width > $channel_limit} {
      fault [format "channel between %s and %s is %.3f um, limit %.0f um" \
        [$first getName] [$second getName] $width $channel_limit]
    }
  }
}
if {[llength $partitions] < 2} {
  puts "note [llength $partitions] partitions at this level, no channels between them"
} elseif {[llength $widths] == 0} {
  fault "[llength $partitions] partitions and no channel found between them"
} else {
  set widths [lsort -real $widths]
  set text [format "%d channels between partitions, %.3f to %.3f um, limit %.0f um" \
    [llength $widths] [lindex $widths 0] [lindex $widths end] $channel_limit]
  if {[lindex $widths end] <= $channel_limit} {
    pass $text
  }
}

# pins: layer by edge, and edge and span by interface
set layers_by_edge [dict create west $pin_layers_ew east $pin_layers_ew \
                      south $pin_layers_ns north $pin_layers_ns]
set regions [pin_regions $block]
set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault "port $name has no pin"
    incr pin_faults
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  if {$layer ni [dict get $layers_by_edge $edge]} {
    fault "port $name on $layer at the $edge edge"
    incr pin_faults
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
    fault "port $name on $layer, above $top_layer"
    incr pin_faults
  }
  set matched 0
  foreach region $regions {
    lassign $region want from to patterns
    set named 0
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} {
        set named 1
      }
    }
    if {!$named} {
      continue
    }
    set matched 1
    set along [microns [expr {$edge in {north south} ? $x - [$die xMin] : $y - [$die yMin]}]]
    if {$edge eq $want && $along >= $from - 0.01 && $along <= $to + 0.01} {
      set matched 2
      break
    }
  }
  if {$matched == 0} {
    fault "port $name is in no interface region"
    incr pin_faults
  } elseif {$matched == 1} {
    fault [format "port %s at the %s edge, %.1f um along it, outside its regions" $name $edge $along]
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] ports on their edges and layers"
}

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
  if {[string match DFF* [[$inst getMaster] getName]] && [scan_twin $inst] ne ""} {
    fault "[$inst getName] has no scan"
  }
}
foreach name $scan_flops {
  foreach pattern $non_scan_patterns {
    if {[string match $pattern $name]} {
      fault "synchronizer flop $name is a scan flop"
    }
  }
}

# Next scan input or scan output after a net, through buffers and inverters
proc chain_successors {net} {
  global scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [chain_successors [$output getNet]]]
        }
      }
    }
  }
  return $found
}

# Whether a net, through buffers and inverters, feeds a hardened partition
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      return 1
    }
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_partition [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set self_looped 0
foreach name $scan_flops {
  set inst [$block findInst $name]
  set input [[$inst findITerm SI] getNet]
  if {$input ne "NULL" && $input eq [[$inst findITerm QN] getNet]} {
    incr self_looped
  }
}
if {!$legal} {
  puts "note [llength $scan_flops] scan flops, chains not stitched before legal placement (not checked)"
} elseif {$self_looped > 0} {
  fault "$self_looped scan flops are not stitched"
} else {
  set in_chain [dict create]
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match "$scan_in_port\\\[*" [$bterm getName]]} {
      continue
    }

    # A chain that passes through to a partition belongs to that level.
    set net [$bterm getNet]
    if {$net ne "NULL" && [reaches_partition $net]} {
      continue
    }
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        fault "chain from [$bterm getName] splits or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {[dict exists $in_chain [$item getName]]} {
        fault "[$item getName] is in two chains"
        break
      }
      dict set in_chain [$item getName] 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {![string match "$scan_out_port\\\[*" $end]} {
      fault "chain from [$bterm getName] does not end at a scan output"
    }
    lappend lengths $length
  }
  set lengths [lsort -integer $lengths]
  set text "[llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flops"
  if {[llength $lengths] == 0} {
    fault "no scan chains"
  } elseif {[lindex $lengths end] > $max_chain_length} {
    fault "$text, above $max_chain_length"
  } elseif {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fault "$text, not balanced"
  } else {
    pass $text
  }
  if {[dict size $in_chain] != [llength $scan_flops]} {
    fault "[expr {[llength $scan_flops] - [dict size $in_chain]}] scan flops in no chain"
  }
}

if {$faults > 0} {
  puts "check_floorplan: $level, $faults faults"
  exit 1
}
puts "check_floorplan: $level passed"
