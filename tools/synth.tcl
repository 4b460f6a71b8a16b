# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST
# Settings come from the environment (tools/tools.mk sets them).

lassign $argv level out_dir file_list
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threads $::env(SYNTH_THREADS)

# libraries
# Standard cells at SS, each threshold flavour named in SYNTH_VT, then the macros last,
# since the first file sets the units.
set_thread_count $threads
foreach vt $::env(SYNTH_VT) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# cell choice
# Every register must map to a flop with a scan twin (SDFH, which has QN only), so the
# flops with Q or a falling edge, latches, scan flops and clock gates are barred. The
# set/reset flop stays for the reset synchronizers, which are non-scan.
set_dont_use [list {*x1p*_ASAP7*} {*xp*_ASAP7*} DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*]

# Clock gates in place of register enables, for a level that asks for them
# (SYNTH_CLOCK_GATE names the cell). The gate's test enable goes to scan_en,
# as in the RTL's own gates, so every gated register shifts.
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
    unset_dont_use $clock_gate
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# design
set files {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    lappend files [string trim $line]
}
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$files

# Registers keep the RTL's names and values, so the netlist pairs with the RTL register
# by register in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn 0.19 times the bounded crossings between core_clk and ring_clk from the clock
# edges rather than from the launch, so a 200 ps crossing read as 150 ps late and held
# back the rest of the core clock (dematch, first run). We cut them here instead. The
# crossings are a few gates long and the layout's timer holds them to the SDC's bound.
if {[llength [get_clocks -quiet ring_clk]] && [llength [get_clocks -quiet core_clk]]} {
    set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# Instantiated clock gates stay even where their enable is a constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Sets of at least eight bits behind one enable get a gate, so that the gate's own
# clock load and enable logic stay small against the flops that it stops.
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 8
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Hints for the equivalence checker, which then takes each gate for its registers' enable
write_hints $out_dir/hints

# results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_netlist -flat $out_dir/$level.v
write_register_record -flat $out_dir/registers.tsv
