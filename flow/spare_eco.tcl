# Metal-only change on the routed base: spare cells rewired by the change
# description (ECO_CHANGES). No cell is added, moved or removed.
source flow/setup.tcl
set ::clock_tree_built 1
set base $::env(BASE)
read_db $base/final.odb
read_sdc $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
foreach corner $corners {
  read_spef -corner $corner $base/final.spef
}
set counters {}
set flop_changes {}
source $::env(ECO_CHANGES)

# Counter registers in bit order
proc counter_flops {counter} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^[string map {. {\.}} $counter]\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
      lappend flops [list $bit $inst]
    }
  }
  if {[llength $flops] != 16} {
    error "spare_eco: $counter has [llength $flops] registers, 16 expected"
  }
  lmap item [lsort -integer -index 0 $flops] {lindex $item 1}
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# Combinational cells that reach the counter's D pins
proc fanin_cone {flops} {
  set cone [dict create]
  set nets [lmap flop $flops {[$flop findITerm D] getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

# A cell whose outputs reach nothing but the counter's D pins, so that a
# changed input alters no other logic
proc exclusive {inst cone flops} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[lsearch -exact $flops $next] >= 0 && [[$load getMTerm] getName] eq "D"} {
        continue
      }
      if {![dict exists $cone [$next getName]] || ![exclusive $next $cone $flops]} {
        return 0
      }
    }
  }
  return 1
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# The nearest spare of a function whose inputs are all still tied, with its
# distance for the record
set taken [dict create]
proc free_spare {function point} {
  global taken
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare\\d+_${function}(\\d|_\\d)?\$" [$inst getName]] || [dict exists $taken [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare*_low* [[$iterm getNet] getName]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_eco: no free spare $function left"
  }
  dict set taken [$best getName] [microns $best_distance]
  return $best
}

# Joins a spare's inputs, in pin order, and its output to nets
set changed_nets [dict create]
proc use_spare {inst inputs output} {
  global changed_nets
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "spare_eco: [$inst getName] has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach iterm $pins net $inputs {
    if {$net eq ""} {
      continue
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set changed_nets [$tie getName] 1
    dict set changed_nets [$net getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set changed_nets [$output getName] 1
  $inst setDoNotTouch 1
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A gate of the smallest stacks that stands farther than buffer_reach (um,
# set by the level's description; none by default) from its counter drives
# its long wire through the nearest free BUFx4, its own cluster's where that
# is free, and only that buffer's input stays beside the gate. The record
# gives the buffer's distance from the counter, like every other spare's.
proc drive {inst inputs output tag point} {
  global taken
  if {![info exists ::buffer_reach] || [dict get $taken [$inst getName]] <= $::buffer_reach} {
    use_spare $inst $inputs $output
    return
  }
  set local [new_net ${tag}_local]
  use_spare $inst $inputs $local
  set buffer [free_spare buf [inst_point $inst]]
  lassign [inst_point $buffer] x y
  lassign $point cx cy
  dict set taken [$buffer getName] [microns [expr {hypot($x - $cx, $y - $cy)}]]
  use_spare $buffer [list $local] $output
}

# "Open" (not all ones) from the QN pins by four NOR4 and a NAND4. Each
# early point of the increment is then blocked with it at those of its loads
# that reach nothing but the counter. A point that reads low at an event (a
# QN) becomes NAND2(INV(net), open), and one that reads high becomes
# INV(NAND2(net, open)).
set report {}
proc saturate {counter args} {
  global block report
  set flops [counter_flops $counter]
  set point [centre $flops]
  set cone [fanin_cone $flops]
  set tag [lindex [split $counter .] end]

  set ones {}
  for {set group 0} {$group < 4} {incr group} {
    set net [new_net eco_${tag}_ones$group]
    set inputs [lmap flop [lrange $flops [expr {4 * $group}] [expr {4 * $group + 3}]] {[$flop findITerm QN] getNet}]
    drive [free_spare nor4 $point] $inputs $net eco_${tag}_ones$group $point
    lappend ones $net
  }
  set open [new_net eco_${tag}_open]
  drive [free_spare nand4 $point] $ones $open eco_${tag}_open $point

  set index 0
  foreach item $args {
    lassign $item pin sense
    lassign [split $pin /] name mterm
    set early_net [[[$block findInst $name] findITerm $mterm] getNet]
    set loads {}
    set shared {}
    foreach iterm [$early_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $cone [$inst getName]]} {
        continue
      }
      if {[exclusive $inst $cone $flops]} {
        lappend loads $iterm
      } else {
        lappend shared [$inst getName]
      }
    }
    if {[llength $loads] == 0} {
      error "spare_eco: $pin reaches no cell of $counter alone"
    }

    # The blocking gates stand by the loads. A NAND2 output is buffered,
    # because the smallest NAND2 cannot drive the loads' wire.
    set middle [new_net eco_${tag}_event$index]
    set gated [new_net eco_${tag}_gated$index]
    if {$sense eq "low"} {
      set blocked [new_net eco_${tag}_blocked$index]
      use_spare [free_spare inv $point] [list $early_net] $middle
      use_spare [free_spare nand2 $point] [list $middle $open] $blocked
      use_spare [free_spare buf $point] [list $blocked] $gated
    } else {
      use_spare [free_spare nand2 $point] [list $early_net $open] $middle
      use_spare [free_spare inv $point] [list $middle] $gated
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated
    }
    lappend report [list $counter $pin [llength $loads] $shared]
    incr index
  }
}

# output pins of a net and of a cell
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spare_eco: [$inst getName] has no output"
}

# A spare flop's clock gate, opened by metal. ENA leaves scan_en for the
# output of the host cluster's spare inverter on the tie-low net that holds
# SE, which gives a constant 1 on ENA. The timer reads a gate whose ENA is a
# constant 0 as off whatever SE holds, so the 1 must go on ENA for the flop
# to be timed in function. A gate opened before is left as it is. Returns
# the gate.
proc open_gate {flop} {
  global taken changed_nets
  set block [ord::get_db_block]
  set clock [[$flop findITerm CLK] getNet]
  set output [expr {$clock eq "NULL" ? "NULL" : [driver_iterm $clock]}]
  if {$output eq "NULL" || ![regexp {^spare_gate\d+$} [[$output getInst] getName]]
      || ![string match ICG* [[[$output getInst] getMaster] getName]]} {
    error "spare_eco: [$flop getName]/CLK is on no spare gate's output"
  }
  set gate [$output getInst]
  set enable [$gate findITerm ENA]
  set enable_driver [driver_iterm [$enable getNet]]
  if {$enable_driver ne "NULL" && [regexp {^spare\d+_inv\d+$} [[$enable_driver getInst] getName]]} {
    return $gate
  }
  set tie [[$gate findITerm SE] getNet]
  if {![regexp {^(spare\d+)_low\d+$} [$tie getName] -> host]} {
    error "spare_eco: [$gate getName]/SE is on [$tie getName], not on a cluster's tie-low net"
  }
  set scan_enable [$enable getNet]

  set inverter ""
  foreach iterm [$tie getITerms] {
    set inst [$iterm getInst]
    if {![regexp "^${host}_inv\\d+\$" [$inst getName]] || [dict exists $taken [$inst getName]]} {
      continue
    }
    set inverter_output [driver_iterm_of $inst]
    if {[$inverter_output getNet] eq "NULL"} {
      set inverter $inst
      break
    }
  }
  if {$inverter eq ""} {
    error "spare_eco: no free inverter of $host on [$tie getName] to open [$gate getName]"
  }
  dict set taken [$inverter getName] 0.0

  set opened [odb::dbNet_create $block [$gate getName]_enable]
  $inverter setDoNotTouch 0
  [driver_iterm_of $inverter] connect $opened
  $inverter setDoNotTouch 1
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $enable disconnect
  $enable connect $opened
  $gate setDoNotTouch $held
  dict set changed_nets [$scan_enable getName] 1
  dict set changed_nets [$opened getName] 1
  puts "spare_eco gate: [$gate getName] opened by [$inverter getName] on [$tie getName]"
  return $gate
}

# The nearest spare flop whose D is still on its cluster's tie net. Only D
# moves, and its clock, scan input and scan enable must keep their nets, so
# that the clock tree and the chains stay those of the base. The flop's
# clock gate is opened, and the gated clock must then reach it from a leaf
# of the tree.
proc take_flop {point data} {
  global taken changed_nets
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare\d+_flop$} [$inst getName]] || [dict exists $taken [$inst getName]]
        || ![string match spare*_low* [[[$inst findITerm D] getNet] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_eco: no free spare flop left"
  }
  dict set taken [$best getName] [microns $best_distance]

  set kept {}
  foreach pin {CLK SI SE} {
    lappend kept [[$best findITerm $pin] getNet]
  }
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  set d [$best findITerm D]
  set tie [$d getNet]
  $tie setDoNotTouch 0
  $d disconnect
  $tie setDoNotTouch 1
  $d connect $data
  $best setDoNotTouch $held
  foreach pin {CLK SI SE} net $kept {
    if {[[$best findITerm $pin] getNet] ne $net} {
      error "spare_eco: [$best getName]/$pin left its net [$net getName]"
    }
  }
  dict set changed_nets [$tie getName] 1
  dict set changed_nets [$data getName] 1

  set gate [open_gate $best]
  set enable_driver [driver_iterm [[$gate findITerm ENA] getNet]]
  set inverter_input [lindex [lmap iterm [[$enable_driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set leaf [[$gate findITerm CLK] getNet]
  if {![string match spare*_low* [[$inverter_input getNet] getName]] || [driver_iterm [$inverter_input getNet]] eq "NULL"} {
    error "spare_eco: [$gate getName]/ENA is not held at 1 by an inverter on a tie-low net"
  }
  if {$leaf eq "NULL" || [driver_iterm $leaf] eq "NULL"} {
    error "spare_eco: [$gate getName]/CLK is on no driven clock net"
  }
  if {[[$best findITerm CLK] getNet] ne [[$gate findITerm GCLK] getNet]} {
    error "spare_eco: [$best getName]/CLK left [$gate getName]'s output"
  }
  puts "spare_eco flop: [$best getName] behind [$gate getName] on [$leaf getName], D on [$data getName]"
  return $best
}

# Counters that stop at all ones through a registered flag. A spare flop
# holds high = &count[15:1], from four NOR4 on the QN pins and a NAND4 and an
# INV, and the increment is blocked when high and bit 0 are both set. That
# equals count == 16'hffff in every state after a core reset, and leaves the
# increment's early point one OAI22 (and an INV where the point reads high at
# an event) behind bit 0, while the wide gate has a whole cycle into the flop.
proc saturate_registered {items} {
  global block report
  set groups {{1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14 15}}

  # the flag flops and the joins, nearest the counters
  set wide {}
  foreach item $items {
    set points [lassign $item counter]
    set flops [counter_flops $counter]
    set point [centre $flops]
    set cone [fanin_cone $flops]
    set tag [lindex [split $counter .] end]
    set high [new_net eco_${tag}_high]
    set flag [take_flop $point $high]
    set flag_low [[$flag findITerm QN] getNet]
    set bit0_low [[[lindex $flops 0] findITerm QN] getNet]
    lappend wide [list $tag $flops $point $high $flag]

    set index 0
    foreach item $points {
      lassign $item pin sense
      lassign [split $pin /] name mterm
      set early_net [[[$block findInst $name] findITerm $mterm] getNet]
      set loads {}
      set shared {}
      foreach iterm [$early_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $cone [$inst getName]]} {
          continue
        }
        if {[exclusive $inst $cone $flops]} {
          lappend loads $iterm
        } else {
          lappend shared [$inst getName]
        }
      }
      if {[llength $loads] == 0} {
        error "spare_eco: $pin reaches no cell of $counter alone"
      }

      # OAI22 with one input tied low, !((bit0_low | flag_low) & event),
      # taken by the loads, since the smallest stacks cannot drive a long wire
      set near [centre [lmap iterm $loads {$iterm getInst}]]
      set gated [new_net eco_${tag}_gated$index]
      if {$sense eq "low"} {
        set event [new_net eco_${tag}_event$index]
        set join [free_spare oai22 $near]
        use_spare [free_spare inv [inst_point $join]] [list $early_net] $event
        use_spare $join [list $bit0_low $flag_low $event ""] $gated
      } else {
        set blocked [new_net eco_${tag}_blocked$index]
        use_spare [free_spare oai22 $near] [list $bit0_low $flag_low $early_net ""] $blocked
        use_spare [free_spare inv $near] [list $blocked] $gated
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
      }
      lappend report [list $counter $pin [llength $loads] $shared]
      incr index
    }
  }

  # The wide gates, a group of bits at a time over all counters, so that
  # each counter's low bits, which start its longest carry paths, take the
  # nearest NOR4 and the least load on their QN pins.
  set ones [dict create]
  foreach group $groups index {0 1 2 3} {
    foreach item $wide {
      lassign $item tag flops point
      set net [new_net eco_${tag}_ones$index]
      set inputs [lmap bit $group {[[lindex $flops $bit] findITerm QN] getNet}]
      if {[llength $inputs] < 4} {
        lappend inputs ""
      }
      drive [free_spare nor4 $point] $inputs $net [$net getName] $point
      dict lappend ones $tag $net
    }
  }
  foreach item $wide {
    lassign $item tag flops point high flag
    set not_high [new_net eco_${tag}_not_high]
    drive [free_spare nand4 $point] [dict get $ones $tag] $not_high eco_${tag}_not_high $point
    use_spare [free_spare inv [inst_point $flag]] [list $not_high] $high
  }
}

proc counter_slack {counter label} {
  set setup 1e9
  set hold 1e9
  foreach flop [counter_flops $counter] {
    set pin [get_pins "[$flop getName]/D"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "spare_eco %s: %s D pins, setup %.1f ps, hold %.1f ps" $label $counter $setup $hold]
}

# base slack on its extracted wires
foreach item $counters {
  counter_slack [lindex $item 0] base
}
puts [format "spare_eco base: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the change, with incremental global routes for the nets it touches. The
# base is timed on those routes too, which shows how far they read from its
# extracted wires.
global_route -start_incremental
estimate_parasitics -global_routing
foreach item $counters {
  counter_slack [lindex $item 0] estimated
}
puts [format "spare_eco estimated: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
if {[info exists saturation] && $saturation eq "registered"} {
  saturate_registered $counters
} else {
  foreach item $counters {
    saturate {*}$item
  }
}

# Spare flops taken alone, each the nearest to a driver pin, with its D on
# that pin's net. The layout may keep a name's brackets escaped.
foreach pin $flop_changes {
  set name [file dirname $pin]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL" || [[$inst findITerm [file tail $pin]] getNet] eq "NULL"} {
    error "spare_eco: no net on $pin"
  }
  take_flop [inst_point $inst] [[$inst findITerm [file tail $pin]] getNet]
}

dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_spare_eco.rpt

# spares used and their distance from the counter's centre
foreach item $report {
  lassign $item counter pin loads shared
  puts "spare_eco change: $counter, $loads loads of $pin moved, shared loads left: [join $shared]"
}
dict for {name distance} $taken {
  puts [format "spare_eco spare: %s %s, %.1f um from where it is used" $name \
    [[[$block findInst $name] getMaster] getName] $distance]
}
puts "spare_eco: [dict size $taken] spares used, [dict size $changed_nets] nets rerouted"

# mapped change timed on global routes before detailed routing
estimate_parasitics -global_routing
foreach item $counters {
  counter_slack [lindex $item 0] mapped
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "spare_eco mapped: setup %.1f ps, hold %.1f ps" $setup $hold]
# A miss here is reported and the change still routed: the spares cannot be
# resized, so the routed figure is the one that the record and sign-off need.
if {$setup < 0 || $hold < 0} {
  puts [format "spare_eco: the mapped change misses timing before routing, setup %.1f ps, hold %.1f ps" $setup $hold]
}

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed 1 -output_drc $reports/spare_eco_drc.rpt -verbose 1
check_antennas
set file [open $reports/spare_eco_drc.rpt]
set faults [regexp -all {violation type:} [read $file]]
close $file
if {$faults > 0} {
  puts "spare_eco: $faults router faults left"
  exit 1
}

# A trial in session (ECO_SESSION=1) keeps the database as it was read and
# writes only the netlist and parasitics that a timing session needs.
set session_only [expr {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION)}]
if {!$session_only} {
  save_stage final
  write_def $build/final.def
}
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
foreach item $counters {
  counter_slack [lindex $item 0] routed
}
puts [format "spare_eco routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
