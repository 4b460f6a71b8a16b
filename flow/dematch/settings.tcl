# Partition settings, by stage

# netlist
set macro_cells {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64}

proc macro_lefs {} {
  global platform macro_cells
  lmap cell $macro_cells {string cat $platform/lef/$cell.lef}
}

# The SRAMs have only a typical view, so both corners read it. The copies
# in build/views/sram leave out the kit's placeholder clock-pin energy.
proc macro_libs {corner} {
  global macro_cells
  lmap cell $macro_cells {string cat build/views/sram/$cell.lib}
}

# floorplan
set target_utilization 0.56
# The outline stays at its size at the freeze of release 2.0 (specification,
# "Outline at two lanes"), on which the top's die, pins and bumps stand. It is
# the derived outline of the two-lane netlist after the scan swap.
set frozen_outline {117.072 93.420}
set utilization_window {0.55 0.64}
set top_band 50.0
set top_channel 10.0
set top_aspect 1.5
set core_margin 0.54
set access_gap 6.0
set macro_halo 1.0
set port_room 20.0

# pins: edge, span along it in microns, and the ports. Ring and scan pins
# sit low on the east edge, because the south edge lies on the die edge at
# the top, where no wire could reach them. They start 2 um above the corner:
# a pin in the corner's first micron lies on the die edge of two copies at
# the top, and left a spacing fault between its wire and the partition there. One layer per direction, because
# the top puts the mirrored copies' pins on its tracks, which it can do for
# one layer's pitch but not for M4 and M6 together.
set pin_layers_ew {M4}
set pin_layers_ns {M5}
set pin_spacing_tracks 4
proc pin_regions {block} {
  set width [microns [[$block getDieArea] dx]]
  set height [microns [[$block getDieArea] dy]]
  list \
    [list north [expr {0.70 * $width}] $width \
      {clk ring_clk scan_clk deal_enable amp_valid amp_first amp_abort amp_data*}] \
    [list east [expr {0.55 * $height}] $height \
      {word_ready word_valid word_first word_last word_error word_data*}] \
    [list east 2.0 [expr {0.45 * $height}] \
      {rst_n ring_rst_n test_mode scan_en scan_in* scan_out* ring_in_* ring_out_*}]
}

# macros: count per cell, and the orientations allowed
proc expected_macros {lanes} {
  dict create fakeregfile_64x64 1 fakeram7_256x32 $lanes fakeram_256x64 2 fakeram7_128x64 1
}
set macro_orientations {* R0}

# routing
set min_routing_layer M2
set max_routing_layer M6
set max_clock_layer M6
# A clock-net rule (spacing and width, as create_ndr takes them) is off. At
# twice the width and spacing the top's clock trunks detoured round the
# channel crossing and their coupling spread grew (runs/crosstalk-2.2.rst).
set clock_ndr_spacing ""
set clock_ndr_width {*1}
# signal slew limit of the repair from global routing on (ps)
set signal_slew_limit 100
set min_clock_layer M4
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# fill: plain fillers of each Vt, since the filler must match its
# neighbours' implant, and no decap, which placed after routing can break
# spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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
set spare_reach 13.0
set spare_min_cells 12
# Storage inside a control unit (the packer's word store) takes no fine-pitch spares.
set spare_storage_patterns {u_packer.g_store*}
set spare_clock_driver *u_core_clock_mux.u_clock_and_or
set spare_control_patterns {u_regs.* u_packer.* g_walker*u_walk.* u_top_walk.*}

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set grid_pin_layer M6
set strap_pitch 5.4

# Rows between the macros are 4 to 5 um long. With one M5 strap of each net
# every 5.4 um, a row end by a macro hung up to 4.5 um of rail from its
# strap, so M5 runs at half the M6 pitch. Over the SRAMs the M5 straps are
# twice as dense as the grid's default, because the register file's 2.5 mW
# reached M6 through too few of them.
set m5_strap_pitch 2.7
set sram_strap_pitch 0.48

# power: SRAM figures at full access, mW
set sram_power_mw {fakeregfile_64x64 2.5 fakeram7_256x32 2.0 fakeram_256x64 3.0 fakeram7_128x64 2.0}

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# clock tree and repair (ps)
set clock_estimate_layer M5
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx4f_ASAP7_75t_R
set sram_clock_buffer_gap 1.35
set setup_margin 10
# Hold margin of the repair. Nearly all the partition's hold cells sit on scan
# links, a QN wired to the next flop's SI. Timed without their hold cells in
# release 1.0, 104 of 6,061 links missed hold, and 1,708 lay under 10 ps: the
# margin, not the links, set the count. At 6 ps the worst hold of sign-off is
# held by paths that the margin does not reach (runs/area-power-1.1.rst).
set hold_margin 6
