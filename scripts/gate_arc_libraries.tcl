# A level's libraries at several corners, with gate-arc copies of the sequential ones

# The timer passes no rising edge through a clock gate whose ENA or SE is held
# at 1, because the gate's unconditional CLK to GCLK arc is dropped while its
# conditional fall arc is active. The copies drop that condition, as the flat
# timing does, and a gate closed by ENA and SE at 0 still passes no edge.
set gate_arc {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

# Returns the copy, or "" with a message when the count of changed arcs is
# not the count of gates.
proc gate_arc_copy {source folder} {
  global gate_arc
  # the kit's own libraries, to show what the copies change
  if {[info exists ::env(GATE_ARCS)] && $::env(GATE_ARCS) eq "kit"} {
    return $source
  }
  set file [open $source]
  set text [read $file]
  close $file
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  set changed [regsub -all $gate_arc $text {\1} text]
  if {$changed != $gates || $gates == 0} {
    puts "FAIL [file tail $source]: $changed gate arcs changed for $gates clock gates"
    return ""
  }
  set copy $folder/[file tail $source]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Reads every corner's libraries, the macros' views (macro_libs of the
# level's settings) among them. Returns the number of faults.
proc read_gate_arc_libraries {corners folder} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $folder
  set faults 0
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {R L SL} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      set copy [gate_arc_copy $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib $folder]
      if {$copy eq ""} {
        incr faults
        continue
      }
      read_liberty -corner $corner $copy
    }
    foreach lib [macro_libs $corner] {
      if {![file readable $lib]} {
        puts "FAIL missing $lib"
        incr faults
        continue
      }
      read_liberty -corner $corner $lib
    }
  }
  return $faults
}

# Clock arrival at a pin, midway between early and late, for the rising
# edge of any clock at one corner: {clock time}, or {} where none arrives
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}
