# Top-level settings, by stage

# netlist
set macro_cells {fakeregfile_128x64}
set abstract build/dematch/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set abstract $::env(PARTITION_VIEWS)
}

proc macro_lefs {} {
  global platform abstract
  list $platform/lef/fakeregfile_128x64.lef $abstract/dematch.lef
}

# The register files have only a typical view, so every corner reads it.
# The copy in build/views/sram leaves out the kit's placeholder clock-pin
# energy.
proc macro_libs {corner} {
  global abstract
  list build/views/sram/fakeregfile_128x64.lib $abstract/dematch_$corner.lib
}

# floorplan: band and channels in whole sites and rows
set band_width [expr {926 * 0.054}]
set channel_width [expr {183 * 0.054}]
set channel_height [expr {36 * 0.27}]
set access_gap 6.0
set macro_halo 1.0
set sram_row_gap 6.0
set partition_orientations {u_dematch0 R0 u_dematch1 MX u_dematch2 R180 u_dematch3 MY}

# macros: count per cell, and the orientations allowed
proc expected_macros {lanes} {
  dict create fakeregfile_128x64 4 dematch 4
}
set macro_orientations [concat $partition_orientations {* R0}]

# Partition size and the die from it
proc partition_size {} {
  set master [[ord::get_db] findMaster dematch]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# pins: edge, span along it in microns, and the ports
# Pins on M3 and M4, which carry no supply straps. On M5 to M7 they met the
# straps' ends at the die edge, and the router left spacing faults there.
# M3 pins stand on every track, because the vertical channel's south mouth
# takes 155 of them in under 10 um. The resets enter there too, by the
# partitions' reset pins, which they must reach within 1 ns in func.
set pin_layers_ew {M4}
set pin_layers_ns {M3}
set pin_spacing_tracks 1
proc pin_regions {block} {
  global band_width channel_width channel_height
  lassign [partition_size] width height
  set die_height [microns [[$block getDieArea] dy]]
  set channel_west [expr {$band_width + $width}]
  set channel_east [expr {$channel_west + $channel_width}]
  set partition_scan {}
  set own_scan {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    if {[partition_port $bterm]} {
      lappend partition_scan [$bterm getName]
    } else {
      lappend own_scan [$bterm getName]
    }
  }
  list \
    [list west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}] {sym_*}] \
    [list north 0 $band_width {llr_*}] \
    [list north $channel_west $channel_east {fec_*}] \
    [list east $height [expr {$height + $channel_height}] {out_*}] \
    [list south $channel_west $channel_east [concat clk rst_n ring_rst_n $partition_scan]] \
    [list south 0 $band_width [concat {ring_clk scan_clk* test_mode scan_en ring_in_* ring_out_*} $own_scan]]
}

# A scan port that only passes through to a partition, also once repair
# has buffered it, padded it for hold or put an inverter pair on it
proc partition_port {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "dematch"} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal] == $inward} {
        set next [[$inst findITerm [expr {$inward ? "Y" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return 0
}

# routing
set min_routing_layer M2
set max_routing_layer M7
set max_clock_layer M7
# A clock-net rule (spacing and width, as create_ndr takes them) is off. At
# twice the width and spacing the top's clock trunks detoured round the
# channel crossing and their coupling spread grew (runs/crosstalk-2.2.rst).
set clock_ndr_spacing ""
set clock_ndr_width {*1}
# signal slew limit of the repair from global routing on (ps)
set signal_slew_limit 100
set min_clock_layer M4

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set max_chain_length 320
set non_scan_patterns {*stage_reg*}

# spares: a cluster of the general mix (the kit's smallest size of each
# function) within reach of every logic cell, and at the fine pitch over the
# control units, which the registers' names mark
set spare_mix {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf BUFx4_ASAP7_75t_R
  nand2_0 NAND2xp33_ASAP7_75t_R nand2_1 NAND2xp33_ASAP7_75t_R
  nor2_0 NOR2xp33_ASAP7_75t_R nor2_1 NOR2xp33_ASAP7_75t_R
  nand4 NAND4xp25_ASAP7_75t_R nor4 NOR4xp25_ASAP7_75t_R
  aoi22 AOI22xp33_ASAP7_75t_R oai22 OAI22xp33_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# About ten clusters a clock gate, within a span that the gate drives under
# the edge limits: 320 ps at SS, where an ICGx1 reached 320 to 500 ps over
# 105 to 180 um, and 60 ps at a register's clock pin at TT, where an ICGx3
# left 68.9 ps on a group of 90 um
set spare_gate_cell ICGx5_ASAP7_75t_R
set spare_gate_flops 10
set spare_gate_span 90.0
set spare_pitch 20.0
set spare_control_pitch 10.0
set spare_reach 12.0
set spare_min_cells 12
# Storage inside a control unit (the ring node's data line) takes no fine-pitch spares.
set spare_storage_patterns {u_ring_node.data_line*}
set spare_clock_driver *u_core_clock_mux.u_clock_and_or
set spare_control_patterns {u_dealer.* u_merge.* u_ring_node.* u_top_regs.*}

# taps and grid: M7 dense over the partitions, a dense M8 mesh, and M9
# through a 50 um bump array, VDD and VSS by alternate columns. A 16 um bump
# takes three straps centred under it, because M9 is at most 2 um wide. Six
# straps 2.9 um apart lost every other one to the spacing rule.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set grid_pin_layer M9
set strap_pitch 5.4
# M5 at half the M6 pitch, as in the partition. At 5.4 um a cell at the
# west edge of the band hung up to 5 um of M1 and M2 rail from its strap,
# which added 5 mV of VSS drop there.
set m5_strap_pitch 2.7
set m7_pitch 5.4
set m8_pitch 5.4
set m8_width 1.6
set bump_pitch 50.0
# The array sits 2 um east of the die's west edge, so that each rail has a
# bump column within 50 um of every point of the band. With columns at 25
# and 75 um the band's VSS was fed from 75 um away and dropped 2.9%.
# The rows are centred on the die, 23.28 um from its north and south edges,
# so that no corner of the band lies far beyond the last row.
set bump_offset_x 2.0
set bump_offset_y 23.28
set bump_width 16.0
set bump_straps 3
set bump_strap_width 1.6

# power: SRAM figures at full access, mW
set sram_power_mw {fakeregfile_128x64 3.0}

# placement
set place_density 0.60
# The repair may not size flops up past x2. Sized for setup on paths that
# met with room to spare, 680 SDFHx4 flops at the top drew 0.6 uW more each
# than SDFHx1 in the functional workload (runs/area-power-1.1.rst).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDFHx3_ASAP7* SDFHx4_ASAP7*}

# clock tree and repair (ps)
set clock_estimate_layer M5
set sram_clock_pins {wclk rclk}
set sram_clock_buffer BUFx4f_ASAP7_75t_R
set sram_clock_buffer_gap 1.35
set setup_margin 10
set hold_margin 10
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# fill, as in the partition
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
