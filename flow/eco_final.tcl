# Setup, hold and electrical round on the routed chip, after the timing ECO
#
# The timing ECO repairs a chip whose signal wires it then routes again in full, and in run 19
# sign-off found nine core paths up to 0.24 ns short that the repair had left with 0.2 ns to
# spare. This round times the routed chip from its own extraction (written by flow/eco.tcl after
# its last detailed route, so that the router's patches stay in the database, and scaled to each
# corner as sign-off scales it), resizes cells for setup, puts delay cells at hold endpoints,
# buffers and resizes for slew and capacitance, and routes again just the nets of the cells that
# it changed or added.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/cell_sizes.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_after_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_after_fast.spef

set report $::env(REPORTS_DIR)/5_eco_final.rpt
set stream [open $report w]
puts $stream "Before the routed round"
close $stream
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_checks -path_delay min -scenes fast -format slack_only >> $report

# Cells as they stand
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Sizing only, inside an incremental global route: a resized cell marks its nets for the router,
# and without the incremental state that callback crashed (signal 11 in addDirtyNet, run 20)
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose
# Drivers of macro inputs, on the routed extraction
# Sign-off of run 23 found u_cal0 A_BM[31] at 0.627 ns and u_cal1 A_DIN[1] at 0.625 ns of slew
# against the macros' 0.595 ns (slow corner), each driven by an sg13g2_buf_1 about 220 and 470 um
# away, which the electrical repair below, on placement parasitics, took as within
# bounds. While the routed extraction is loaded, the driver of each macro input over 0.5 ns
# steps up one drive strength at a time until the pin comes under it. A step that leaves the
# net's worst fast-corner hold slack under 0.05 ns and lower than before is taken back: this round
# repairs no hold.
set macro_slew_target 0.5
# The worst fast-corner hold slack, in ns, over the loads of a pin's net
proc net_hold_slack {pin} {
  set worst 1.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    foreach path_end [find_timing_paths -path_delay min -scenes fast -to $load -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
  }
  return $worst
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
      utl::error FLW 952 "Routed round: macro [$inst getName] not found by the timer."
    }
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set upsized 0
foreach pin $macro_pins {
  set name [get_full_name $pin]
  while {[get_property [get_pins $name] slew_max] > $macro_slew_target} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq ""} {
      utl::warn FLW 953 "Routed round: $name over $macro_slew_target ns of slew without a cell driving it."
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $driver_cell]
    set from [get_property $driver_cell ref_name]
    set to [stronger_master $from]
    if {$to eq "" || [$db_inst isDoNotTouch]} {
      utl::warn FLW 954 "Routed round: $name at [format %.3f [get_property [get_pins $name] slew_max]] ns of slew, driver [get_full_name $driver_cell] ($from) not resized."
      break
    }
    set hold_before [net_hold_slack [get_pins $name]]
    replace_cell $driver_cell $to
    set hold_after [net_hold_slack [get_pins $name]]
    if {$hold_after < 0.05 && $hold_after < $hold_before} {
      replace_cell $driver_cell $from
      utl::warn FLW 955 "Routed round: $name keeps its driver $from, since $to leaves its net [format %.3f $hold_after] ns of fast hold."
      break
    }
    utl::info FLW 956 "Routed round: [get_full_name $driver_cell] $from to $to for $name."
    incr upsized
  }
}
utl::info FLW 957 "Routed round: macro input drivers resized $upsized times."

# Hold on the routed extraction
# The timing ECO repairs hold on global-route parasitics and then routes the chip again in full.
# In run 24 its own report after that route read -0.02 ns of fast-corner hold in lane_clk, and
# sign-off found lane1_data[6] to u_lane1_rx.high_half[6] 0.023 ns short in func and bist, a pin
# with 3.8 ns of setup. Each endpoint under the hold margin here whose slow-corner setup keeps
# 0.5 ns gets a delay cell at its pin (flow/hold_cells.tcl), routed below with the other changes.
source $::env(FLOW_DIR)/hold_cells.tcl
set hold_cells [insert_hold_cells [hold_cell_targets $::env(HOLD_SLACK_MARGIN) 0.5] eco_final_hold]
utl::info FLW 972 "Routed round: delay cells at hold endpoints: $hold_cells."

# Electrical repair on the same extraction: after the ECO's reroute, sign-off of run 21 still
# found three macro data inputs at up to 0.677 ns of slew (limit 0.595 ns, buf_1 drivers on
# 65 to 75 fF of routed wire), 81.4 fF at u_cal1 A_DOUT[9] (64 fF) and 335.8 fF at a lockup
# latch's output (300 fF), which the ECO's last repair had judged on global-route parasitics.
# As there, scan_en and test_mode are lifted from case analysis so that nets which only switch
# in shift are seen. The repair buffers on placement parasitics: with the routed extraction it
# builds its trees from the global routes, and those miss the diodes that the ECO's antenna
# repair added after routing (RSZ-0074 on a three-pin net with two routed, run 23).
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

set changed {}
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
utl::info FLW 944 "Routed round resized or added [llength $changed] cells."

# Legalize the resized cells alone
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the nets of every cell that changed or moved
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_final_congestion.rpt
utl::info FLW 945 "Routed round reroutes $rerouted nets."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_final_drc.rpt -verbose 1
# Up to three rounds of diodes and detailed routing: after one round run 22 kept a Metal2 net at
# ratio 288.9, which sign-off's antenna check failed
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_final_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_final_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

source $::env(FLOW_DIR)/eco_parasitics.tcl
eco_read_parasitics $::env(RESULTS_DIR)/5_eco_final.spef
set stream [open $report a]
puts $stream "After the routed round"
close $stream
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_checks -path_delay min -scenes fast -format slack_only >> $report
puts [exec cat $report]
