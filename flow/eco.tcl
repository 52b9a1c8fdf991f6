# Timing ECO on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off's own extraction is read where it exists, one file a corner. Otherwise the flow's
# rules are extracted once and serve both corners.
proc read_parasitics {} {
  set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
  set slow_spef $spef_dir/slow_1p08V_125C.spef
  set fast_spef $spef_dir/fast_1p32V_m40C.spef
  if {$spef_dir ne ""} {
    if {![file exists $slow_spef] || ![file exists $fast_spef]} {
      utl::error FLW 923 "ECO_SPEF_DIR $spef_dir has no $slow_spef and $fast_spef."
    }
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    return "sign-off"
  }
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  # The extraction annotates the timer directly. Read back from its own SPEF, the fast-corner hold
  # slack of the lane inputs came out 0.2 ns better than with the extraction alone.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  return "flow"
}
set source [read_parasitics]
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

# Repair
# Electrical faults and hold first, with the margin that the tree stage used, then setup without
# giving hold back. Hold cells go only where setup keeps 0.5 ns: in run 14 the hold repair put two
# delay cells (1.26 ns) on the worst bin_counter setup path, which this two-corner session showed
# with 0.93 ns to spare and sign-off, after the reroute, at -0.64 ns.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.5 -verbose
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -verbose

# Hold endpoints that the repair leaves
# The resizer gives up on some input and register paths (RSZ-0064) although their setup has
# nanoseconds to spare. Each gets a delay cell at its pin while its slow-corner setup keeps 0.5 ns.
# Hold is judged at both corners, since the lane inputs miss it at the slow one too.
# Path slacks come in seconds.
set delay_cells 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                    -group_path_count 500 -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [$path_end pin]]
}
set targets {}
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set setup [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
  if {[llength $setup] == 0 || [[lindex $setup 0] slack] < 0.5e-9} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend targets [list $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Each query ends the path objects of the one before, and so does an edit, so the names are
# collected first
foreach target $targets {
  lassign $target pin x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list $x $y] \
    -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
  incr delay_cells
}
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

source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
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
read_parasitics
record $report "After the ECO"
puts [exec cat $report]
