# Parasitics for the ECO stages, one view for each flow corner
#
# Sign-off's own extraction is read where it exists (ECO_SPEF_DIR, one file a corner). Otherwise
# the chip is extracted here as sign-off extracts it: the kit's rules, the cut resistances that
# sign-off's extraction sets (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm, where the
# platform's RC script gives the vias 2 ohm), written to SPEF and read back. On run 15's final
# database the extraction annotated straight into the timer carried about a fifth of the
# capacitance of the SPEF (0.016 against 0.092 pF on the clock pad's net), and a shift-mode hold
# path read -2.25 ns there, -2.90 ns from the SPEF and -2.96 ns at sign-off.
# Sign-off reads the slow corner with 1.12 times the extracted capacitance and the fast corner
# with 0.88 times (the C_UNIT of its SPEF files), so each corner gets a copy so scaled.
# The extraction drops the router's patches, so a stage writes its routed database before it.

# A copy of a SPEF file with its capacitance unit scaled, named after the corner
proc eco_corner_spef {spef corner scale} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 947 "$spef has no capacitance unit of 1 PF."
  }
  set copy [file rootname $spef]_$corner.spef
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

proc eco_read_parasitics {spef} {
  set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
  if {$spef_dir ne ""} {
    set slow_spef $spef_dir/slow_1p08V_125C.spef
    set fast_spef $spef_dir/fast_1p32V_m40C.spef
    if {![file exists $slow_spef] || ![file exists $fast_spef]} {
      utl::error FLW 923 "ECO_SPEF_DIR $spef_dir has no $slow_spef and $fast_spef."
    }
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    return "sign-off"
  }
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 924 "No cut layer $name in the technology."
    }
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  if {![info exists ::eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
  read_spef -corner slow [eco_corner_spef $spef slow 1.12]
  read_spef -corner fast [eco_corner_spef $spef fast 0.88]
  return "flow"
}
