# Scan flops in place of plain ones
source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set port [$block findBTerm $scan_enable_port]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $port connect $scan_enable
}

# Every flop but the synchronizers takes its scan twin, as a new instance
# of the same name, because the two masters differ in pin count. The scan input is
# looped back to the flop's own output until the chains are stitched after
# placement, so no tie net with thousands of loads is made in between.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left without scan"

save_stage scan_swap
