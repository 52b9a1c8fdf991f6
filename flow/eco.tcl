# Timing ECO on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/clock_leaf.tcl
set source [eco_read_parasitics $::env(RESULTS_DIR)/5_eco_before.spef]
utl::info FLW 920 "ECO parasitics from the $source extraction."

set report $::env(REPORTS_DIR)/5_eco_timing.rpt
proc record {report label} {
  set stream [open $report a]
  puts $stream $label
  close $stream
  foreach corner {slow fast} {
    foreach check {max min} {
      set stream [open $report a]
      puts $stream "$corner $check"
      close $stream
      report_checks -path_delay $check -scenes $corner -format slack_only >> $report
    }
  }
  report_tns -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
file delete $report
record $report "Before the ECO"

source $::env(FLOW_DIR)/hold_cells.tcl

# Shift-mode delay cells that the functional bounds cannot carry
# flow/eco_shift.tcl put delay cells on the chain heads' SCD pins and on the register pins that
# chip_id reaches, for shift-mode hold, without seeing those pins' functional bounds. Wherever a
# pin so fed keeps less than 0.3 ns of setup slack here (slow corner), the cell next to it is taken
# out, one pass at a time; the shift-mode hold that this gives back shows at sign-off.
proc shift_cells_over_bound {margin} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match eco_shift_* $name]} {
      continue
    }
    # Timer names throughout: the database escapes the brackets in register names
    set net [get_nets -of_objects [get_pins $name/X]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match eco_shift_* [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set slack [worst_setup_slack $pin]
      if {$slack ne "" && $slack < $margin * 1e-9} {
        lappend over $name
        break
      }
    }
  }
  return $over
}
set trimmed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set over [shift_cells_over_bound 0.3]
  if {[llength $over] == 0} {
    break
  }
  foreach name $over {
    # remove_buffers with a name that matches nothing strips every buffer, the clock tree too
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 926 "Shift-mode delay cell $name is gone."
    }
    $inst setDoNotTouch 0
    remove_buffers $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      utl::error FLW 927 "Shift-mode delay cell $name was not removed."
    }
    incr trimmed
  }
}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_shift_* [$inst getName]]} {
    incr kept
  }
}
utl::info FLW 925 "Shift-mode delay cells taken out for functional setup: $trimmed, kept: $kept."

# Place, size and connections of every cell, to find what the repair changed
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set locations [$inst getName] [cell_state $inst]
}

remove_fillers

# Clock pins over the slew bound
# Sign-off bounds clock-pin slew at 150 ps at the typical corner. Run 23 missed it at three pins:
# 168.3 ps at u_core.chip_id_sampled[1] and 161.0 ps at two u_line_proc.y3 flops, each 450 to 900
# um from the sg13g2_buf_16 of a leaf whose other sinks sit beside it. At the slow corner those
# pins had 214 to 218 ps on sign-off's extraction of the final chip, but only 197 and 183 ps here,
# on the routed stage before the ECO's new route, where the next leaf (an out_tx balance string,
# 130 ps typical at sign-off) had 170 ps. Each leaf with a clock pin over 175 ps at the slow
# corner is split at its widest gap between sinks, the far group behind a buffer of its own,
# which the timing repair below then sees.
set clock_slew_bound 0.175
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    lappend slow_leaves [get_full_name [get_nets -of_objects $pin]]
  }
}
set split_leaves 0
foreach name [lsort -unique $slow_leaves] {
  set far [split_clock_leaf [get_nets $name] 200 sg13g2_buf_8 eco_clock_leaf_$split_leaves]
  if {[llength $far] == 0} {
    utl::warn FLW 969 "Clock leaf $name has a pin over $clock_slew_bound ns of slew and no gap to split at."
    continue
  }
  utl::info FLW 970 "Clock leaf $name split: [llength $far] sinks behind eco_clock_leaf_$split_leaves."
  incr split_leaves
}
utl::info FLW 971 "Clock leaves split for slew: $split_leaves."

# Repair
# Electrical faults and hold first, with the margin that the tree stage used, then setup without
# giving hold back. Hold cells go only where setup keeps 0.5 ns: in run 14 the hold repair put two
# delay cells (1.26 ns) on the worst bin_counter setup path, which this two-corner session showed
# with 0.93 ns to spare and sign-off, after the reroute, at -0.64 ns.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.5 -verbose
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -verbose

# Hold endpoints that the repair leaves (flow/hold_cells.tcl): a delay cell at each pin whose
# slow-corner setup keeps 0.5 ns
set delay_cells [insert_hold_cells [hold_cell_targets $::env(HOLD_SLACK_MARGIN) 0.5] eco_hold]
utl::info FLW 922 "ECO delay cells at hold endpoints: $delay_cells."

# Legalize only what changed
# Unchanged cells are locked, so that only new and resized cells move.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
      && [dict get $locations $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Wires
# An incremental detailed route over the kept wires gave 260,000 shorts and spacing faults, and the
# router's reader refuses its own off-grid jogs at macro and pad pins (DRT-1010). Every signal
# wire is therefore taken up, and the chip is routed again from a new global route.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] ne [cell_state $inst]} {
    incr changed
  }
}
utl::info FLW 921 "ECO changed or added $changed cells."
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The shift-mode delay cells are dont_touch only against the timing repair above: the electrical
# repair on the global route below stops (RSZ-3006) at a net whose load is dont_touch.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_shift_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -verbose

# Antennas on the global route, before the last electrical repair
# In run 15 the antenna repair came after detailed routing, where it could only add diodes, and it
# hung 60 of them on an sg13g2_inv_1 (3.78 ns of slew) after the electrical repair had run. On the
# global route the repair can use jumpers first, and the electrical repair that follows sees the
# diodes' load.
repair_antennas -iterations 3
check_placement
estimate_parasitics -global_routing
global_route -start_incremental
# The resizer sees no slew on a net that case analysis holds constant, so test_mode's branches
# are freed for this repair: an sg13g2_inv_1 of the test_mode tree drove 0.48 pF at 3.06 ns of
# slew in run 19. The margins cover what the global route's estimate missed against the routed
# chip there (macro outputs at 77.6 fF against 64 fF).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_eco_electrical_grt.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
# What the router's own antenna check still finds is repaired with diodes as before; the
# electrical check after the ECO shows what that costs.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing after the ECO, extracted again
eco_read_parasitics $::env(RESULTS_DIR)/5_eco_after.spef
record $report "After the ECO"
puts [exec cat $report]
