# Functional setup room at the pins that the shift-mode ECO may delay
#
# The shift-mode ECO (flow/eco_shift.tcl) puts delay cells in front of register pins that the
# tester's inputs reach, and in front of the synchronizers' first stages. Each such pin also has a
# functional bound (a lane_clk edge, the one-period bound from chip_id and line_trig, or the
# one-period bound of the lane-to-core crossings), and a delay cell costs it as much setup slack
# as it gives hold. This session times the functional constraints alone, as sign-off times each
# mode, and writes the worst slow-corner setup slack of every such pin, so that the shift session
# can keep each pin's delay inside its room.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(CORDOBA_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_parasitics.tcl
utl::info FLW 935 "Functional budget parasitics from the [eco_read_parasitics $::env(RESULTS_DIR)/5_eco_budget.spef] extraction."

source $::env(FLOW_DIR)/shift_targets.tcl
set tester_inputs [shift_tester_inputs]
set first_stages [synchronizer_first_stages]

# Endpoints first, as the functional constraints see them and again with the test pins free, so
# that pins that only shift mode reaches from these inputs are listed too. Each query ends the
# path objects of the one before.
proc input_endpoints {ports} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -from $ports \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return $pins
}
set pins [input_endpoints $tester_inputs]
unset_case_analysis [get_ports {test_mode scan_en}]
lappend pins {*}[input_endpoints $tester_inputs]
set_case_analysis 0 [get_ports {test_mode scan_en}]
lappend pins {*}[lmap pin $first_stages {get_full_name $pin}]
set pins [lsort -unique $pins]

# Branches: the first pins after each input's pad
set branches {}
foreach port $tester_inputs {
  set pad u_pad_[string map {\[ _ \] {}} [get_name $port]]
  set core_net [get_nets -of_objects [get_pins $pad/p2c]]
  foreach pin [get_pins -of_objects $core_net -filter "direction == input"] {
    lappend branches [get_full_name $pin]
  }
}

# Worst slack over every path to or through the pin, from any start, since a cell at the pin
# delays them all. A pin that no functional path reaches has room to spare.
set stream [open $::env(RESULTS_DIR)/5_eco_budget.txt w]
foreach {listed direction} [list $pins -to $branches -through] {
  foreach pin $listed {
    set worst 1000.0
    foreach path_end [find_timing_paths -path_delay max -scenes slow $direction [get_pins $pin] -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
    puts $stream [list $pin [format %.3f $worst]]
  }
}
close $stream
utl::info FLW 937 "Functional setup room written for [llength $pins] register pins and [llength $branches] branches."
