# SLVT share and hold-buffer area of one level's own standard cells

set level $::env(LEVEL)
set def $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source flow/procs.tcl

set slvt_limit 0.35
set hold_area_limit 0.08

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
foreach lef [macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Fill, decap and tap cells are physical only and stay out of both shares,
# as do macros and partitions. A partition's cells count at its own level.
set cells 0
set slvt 0
set holds 0
set cell_area 0.0
set hold_area 0.0
set left_out [dict create fill 0 tap 0 block 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out block
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr left_out fill
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr left_out tap
    continue
  }
  if {![string match CORE* $type]} {
    fault "[$inst getName] is a [$master getName] of class $type, neither a standard cell nor a macro"
    continue
  }
  set area [master_area $master]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }

  # Repair names its hold buffers hold<N>.
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      fault "[$inst getName] is named as a hold buffer, but its cell [$master getName] is no buffer"
    }
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "note %d standard cells, %.2f um2, without %d fill and decap, %d tap and %d macro or partition instances" \
  $cells $cell_area [dict get $left_out fill] [dict get $left_out tap] [dict get $left_out block]]

if {$cells == 0} {
  fault "no standard cells in $def"
} else {
  set share [expr {double($slvt) / $cells}]
  set text [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  if {$share > $slvt_limit} {
    fault $text
  } else {
    pass $text
  }

  set share [expr {$hold_area / $cell_area}]
  set text [format "hold buffers %d cells, %.2f um2, %.2f%% of cell area, limit under %.0f%%" \
    $holds $hold_area [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
  if {$share >= $hold_area_limit} {
    fault $text
  } else {
    pass $text
  }
}

if {$faults > 0} {
  puts "check_cells: $level, $faults faults"
  exit 1
}
puts "check_cells: $level passed"
