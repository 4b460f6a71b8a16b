# Spare-cell clusters of one level: count, mix, ties and spread over the logic

set level $::env(LEVEL)
set def $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source flow/procs.tcl

set reach_limit 15.0

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}
proc pass {message} {
  puts "ok   $message"
}
proc note {message} {
  puts "note $message"
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# functions of a cluster, from the settings
set mix [dict create]
foreach {function cell} $spare_mix {
  dict set mix $function $cell
}
dict set mix tie0 $spare_tie_cell
dict set mix tie1 $spare_tie_cell
if {[dict size $mix] != 15} {
  fault "spare_mix gives [expr {[dict size $mix] - 2}] functions, 13 expected"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares by cluster, and the logic cells that they serve
set clusters [dict create]
set logic {}
set control {}
set cell_area 0.0
set spare_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare(\d+)_(\w+)$} $name -> cluster function]} {
    if {![dict exists $mix $function]} {
      fault "$name is named as a spare, but $function is no function of the mix"
      continue
    }
    dict set clusters $cluster $function $inst
    if {[string match tie* $function]} {
      set tie_area [expr {$tie_area + $area}]
    } else {
      set spare_area [expr {$spare_area + $area}]
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      fault "$name is not placed"
    }
    continue
  }
  set point [list $name {*}[centre $inst]]
  lappend logic $point
  foreach pattern $spare_control_patterns {
    if {[string match $pattern $name]} {
      lappend control $point
      break
    }
  }
}

# counts and area
set spares 0
set ties 0
dict for {cluster members} $clusters {
  dict for {function inst} $members {
    if {[string match tie* $function]} {
      incr ties
    } else {
      incr spares
    }
  }
}
set count [dict size $clusters]
if {$count == 0 || $cell_area == 0.0} {
  fault "no spare clusters or no standard cells in $def"
} else {
  pass [format "%d clusters, %d spare cells, %d with their %d tie cells" $count $spares [expr {$spares + $ties}] $ties]
  note [format "spare area %.2f um2, %.2f%% of %.2f um2 of standard cells, %.2f um2 and %.2f%% with ties" \
    $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area \
    [expr {$spare_area + $tie_area}] [expr {100 * ($spare_area + $tie_area) / $cell_area}]]
}

# Mix and ties of each cluster. A used spare keeps its name after a
# metal-only fix, but its pins join other nets, so it is listed and its
# inputs are not held to the ties.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  $iterm getNet
}

proc open_output {net iterm} {
  expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [lindex [$net getITerms] 0] eq $iterm}
}

proc has_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set tie_nets {}
dict for {cluster members} $clusters {
  foreach side {0 1} {
    if {[dict exists $members tie$side]} {
      set net [net_of [dict get $members tie$side] L]
      if {$net ne "NULL"} {
        lappend tie_nets [$net getName]
      }
    }
  }
}

set used {}
set mix_faults 0
dict for {cluster members} $clusters {
  set prefix spare$cluster
  set missing {}
  foreach function [dict keys $mix] {
    if {![dict exists $members $function]} {
      lappend missing $function
    }
  }
  if {[llength $missing] > 0} {
    fault "$prefix lacks [join $missing {, }]"
    incr mix_faults
  }

  dict for {function inst} $members {
    set cell [[$inst getMaster] getName]
    if {$cell ne [dict get $mix $function]} {
      fault "${prefix}_$function is a $cell, the settings give [dict get $mix $function]"
      incr mix_faults
    }
  }

  set own {}
  foreach side {0 1} {
    if {![dict exists $members tie$side]} {
      continue
    }
    set net [net_of [dict get $members tie$side] L]
    if {$net eq "NULL"} {
      fault "${prefix}_tie$side drives no net"
      incr mix_faults
    } else {
      lappend own [$net getName]
    }
  }

  if {[dict exists $members flop]} {
    set flop [dict get $members flop]
    set clock [net_of $flop CLK]
    if {$clock eq "NULL"} {
      fault "${prefix}_flop CLK is on no net"
      incr mix_faults
    } elseif {![has_driver $clock]} {
      fault "${prefix}_flop CLK is on [$clock getName], which nothing drives"
      incr mix_faults
    }
    set data [net_of $flop D]
    if {$data ne "NULL" && [$data getName] ni $own && [$data getName] ni $tie_nets
        && ![regexp {^spare\d+_} [$data getName]]} {
      note "${prefix}_flop is used, its D is on [$data getName]"
      lappend used ${prefix}_flop
    } elseif {$data eq "NULL" || [$data getName] ni $own} {
      fault "${prefix}_flop D is on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not on its cluster's tie net"
      incr mix_faults
    }
  }

  dict for {function inst} $members {
    if {$function eq "flop" || [string match tie* $function]} {
      continue
    }
    set is_used 0
    set loose {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        if {[$iterm isInputSignal]} {
          lappend loose "$pin on no net"
        }
        continue
      }
      if {[$net getName] in $own} {
        continue
      }
      if {[$iterm isOutputSignal] && [open_output $net $iterm]} {
        continue
      }
      set is_used 1
      if {[$iterm isInputSignal]} {
        lappend loose "$pin on [$net getName]"
      }
    }
    if {$is_used} {
      lappend used ${prefix}_$function
    } elseif {[llength $loose] > 0} {
      fault "${prefix}_$function is unused but has [join $loose {, }], off its tie nets"
      incr mix_faults
    }
  }
}
if {$count > 0 && $mix_faults == 0} {
  pass "every cluster holds the 13 functions and 2 tie cells of the settings, with unused inputs on its ties"
}
note "[llength $used] spares used[expr {[llength $used] > 0 ? ": [join $used { }]" : ""}]"

# Distance from each logic cell to the nearest cluster's centroid
set sites {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  dict for {function inst} $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend sites [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}

proc distances {points sites} {
  set result {}
  foreach point $points {
    lassign $point name x y
    set best 1e9
    foreach site $sites {
      lassign $site site_x site_y
      set distance [expr {hypot($x - $site_x, $y - $site_y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend result [list $best $name $x $y]
  }
  lsort -real -index 0 $result
}

# largest, 95th percentile, and the farthest cell with its place
proc spread {sorted} {
  set n [llength $sorted]
  lassign [lindex $sorted end] largest name x y
  list $largest [lindex $sorted [expr {max(0, int(ceil(0.95 * $n)) - 1)}] 0] [format "%s at (%.2f, %.2f)" $name $x $y]
}

if {[llength $logic] == 0 || [llength $sites] == 0} {
  fault "no logic cells or no clusters to measure the spread"
} else {
  set sorted [distances $logic $sites]
  lassign [spread $sorted] largest percentile farthest
  set beyond 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $reach_limit} {
      incr beyond
    }
  }
  set text [format "nearest cluster over %d logic cells: largest %.2f um (%s), 95th percentile %.2f um, %d cells beyond the limit of %.0f um" \
    [llength $logic] $largest $farthest $percentile $beyond $reach_limit]
  if {$largest > $reach_limit} {
    fault $text
    set names [lmap entry [lrange [lreverse $sorted] 0 [expr {min($beyond, 10) - 1}]] {lindex $entry 1}]
    note "farthest beyond the limit: [join $names { }]"
  } else {
    pass $text
  }
  note "the control units are found by instance name ([join $spare_control_patterns { }]), which only registers and instantiated cells carry, so their synthesized gates are left out"
  if {[llength $control] == 0} {
    fault "no cell matches the control units' names"
  } else {
    lassign [spread [distances $control $sites]] largest percentile farthest
    note [format "nearest cluster over %d control-unit cells: largest %.2f um (%s), 95th percentile %.2f um" \
      [llength $control] $largest $farthest $percentile]
  }
}

if {$faults > 0} {
  puts "check_spares: $level, $faults faults"
  exit 1
}
puts "check_spares: $level passed"
