# What the shift ECO delays, for flow/eco_budget.tcl, which prices each pin's functional room,
# and flow/eco_shift.tcl, which spends it

# The tester's inputs with a hold budget of 0 ns in shift whose paths the ECO may delay: the lanes,
# chip_id and line_trig. line_trig kept 7.3 ns of its one-period functional bound in run 14, and
# its chain of flow/shift_delays.tcl was sized for a clock that the tree balance has since moved:
# run 23 missed shift hold by 0.981 ns at its synchronizer.
proc shift_tester_inputs {} {
  set ports [get_ports {lane0_* lane1_* chip_id* line_trig}]
  if {[llength $ports] != 27} {
    utl::error FLW 930 "Shift ECO: [llength $ports] lane, chip_id and line_trig ports, not 27."
  }
  return $ports
}

# The first stages of the synchronizers, whose paths from their lane-domain sources missed shift
# hold by 0.10 to 0.23 ns in run 23: in shift those sources take the test clock early, while
# flow/clock_balance.tcl puts the ungated synchronizer flops at the core's mean
proc synchronizer_first_stages {} {
  set pins [get_pins -hierarchical *u_stage1/D]
  if {[llength $pins] == 0} {
    utl::error FLW 968 "Shift ECO: no synchronizer first stages (*u_stage1/D)."
  }
  return $pins
}
