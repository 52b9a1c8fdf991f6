# Scan shift hold ECO on the routed database, ahead of the functional ECO
#
# In shift the tester drives the scan inputs and chip_id with a hold budget of 0 ns at the pins,
# while core_clk reaches the registers about 3 ns after its pad (slow corner). Each chain head's
# SCD pin that misses hold in shift gets delay cells on its own branch, beside the flop, and so
# does each register pin that chip_id reaches. In func and bist these branches carry no hold check
# (lane_clk to core_clk has none, chip_id is a static strap) but keep a bound of one core period:
# the pad-to-SCD paths meet it with 3.0 ns to spare at the slow corner and chip_id's worst path
# with 0.89 ns (run 15, sign-off's parasitics), against shift-mode hold misses of 2.96 and 1.32 ns.
# The functional ECO that follows (flow/eco.tcl) therefore takes cells out again, nearest the pin
# first, wherever a pin's functional setup slack falls below its margin. The cells are dont_touch,
# so the functional repairs keep the rest.
#
# Hold is judged in the shift mode alone (as sign-off judges each mode), at both flow corners, on
# the extraction of flow/eco_parasitics.tcl. New nets have no parasitics until the full reroute of
# the functional ECO; they are short, since each cell stands at the pin that it feeds. The
# extraction drops the router's patches, which does not matter here: the functional ECO takes up
# every signal wire and routes the chip again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(CORDOBA_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_parasitics.tcl
utl::info FLW 934 "Shift ECO parasitics from the [eco_read_parasitics $::env(RESULTS_DIR)/5_eco_shift.spef] extraction."

set long_cell sg13g2_dlygate4sd3_1
set short_cell sg13g2_dlygate4sd1_1
set margin 0.1
set max_rounds 16
set scan_inputs [get_ports {lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3]
                            lane1_data[0] lane1_data[1] lane1_data[2] lane1_data[3]}]
set straps [get_ports {chip_id[0] chip_id[1] chip_id[2] chip_id[3]}]
if {[llength $scan_inputs] != 8 || [llength $straps] != 4} {
  utl::error FLW 930 "Shift ECO: the scan input or chip_id ports are missing."
}

set report $::env(REPORTS_DIR)/5_eco_shift.rpt
file delete $report
proc record {report label} {
  set stream [open $report a]
  puts $stream $label
  close $stream
  foreach corner {slow fast} {
    foreach check {min max} {
      set stream [open $report a]
      puts $stream "shift $corner $check"
      close $stream
      report_checks -path_delay $check -scenes $corner -format slack_only >> $report
    }
  }
}
record $report "Before the shift ECO"

# Hold endpoints from some ports that keep less than the margin, as {pin slack_ns}
proc hold_ends {ports margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -from $ports -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  }
  return $ends
}

proc pin_location {name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

remove_fillers
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set cells 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  # Chain heads' SCD pins from the scan inputs, and any register pin that chip_id reaches. The
  # lane inputs' own D-pin paths are functional, with little room, and are left to the bounds.
  set targets {}
  foreach end [hold_ends $scan_inputs $margin] {
    lassign $end pin slack
    if {[get_property [get_pins $pin] lib_pin_name] eq "SCD"} {
      dict set targets $pin $slack
    }
  }
  foreach end [hold_ends $straps $margin] {
    lassign $end pin slack
    if {![dict exists $targets $pin]} {
      dict set targets $pin $slack
    }
  }
  if {[dict size $targets] == 0} {
    break
  }
  utl::info FLW 931 "Shift ECO round $round: [dict size $targets] pins below $margin ns."
  # Names first: each edit ends the path objects of the query before it. The long cell while
  # more than 0.5 ns is missing, the short one after.
  dict for {pin slack} $targets {
    set cell [expr {$slack < $margin - 0.5 ? $long_cell : $short_cell}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [pin_location $pin] \
      -buffer_name eco_shift_$cells -net_name eco_shift_net_$cells
    incr cells
  }
}
if {$round > $max_rounds} {
  utl::warn FLW 932 "Shift ECO: hold below $margin ns after $max_rounds rounds of delay cells."
}
utl::info FLW 933 "Shift ECO delay cells: $cells."

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_shift_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Electrical repair in shift, where scan_en switches: in func and bist it is a constant by case
# analysis, and in run 15 the last cell of its delay chain drove 330 fF against 300 fF in shift
repair_design

# Legalize only the new and resized cells
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

record $report "After the shift ECO (new nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts [exec cat $report]
