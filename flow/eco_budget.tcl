# Functional setup room at the pins that the shift-mode ECO may delay
#
# The shift-mode ECO (flow/eco_shift.tcl) puts delay cells in front of register pins that the
# tester's inputs reach. Each such pin also has a functional bound (a lane_clk edge or the
# one-period bound from chip_id), and a delay cell costs it as much setup slack as it gives hold.
# This session times the functional constraints alone, as sign-off times each mode, and writes
# the worst slow-corner setup slack of every register pin that those inputs reach, so that the
# shift session can keep each pin's delay inside its room.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(CORDOBA_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_parasitics.tcl
utl::info FLW 935 "Functional budget parasitics from the [eco_read_parasitics $::env(RESULTS_DIR)/5_eco_budget.spef] extraction."

set tester_inputs [get_ports {lane0_* lane1_* chip_id*}]
if {[llength $tester_inputs] != 26} {
  utl::error FLW 936 "Functional budget: [llength $tester_inputs] lane and chip_id ports, not 26."
}

# Endpoints first: each query ends the path objects of the one before
set pins {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -from $tester_inputs \
                    -group_path_count 100000 -endpoint_path_count 1] {
  lappend pins [get_full_name [$path_end pin]]
}
set pins [lsort -unique $pins]

# Worst over every path to the pin, from any start, since a cell at the pin delays them all
set stream [open $::env(RESULTS_DIR)/5_eco_budget.txt w]
foreach pin $pins {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin] -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $stream [list $pin [format %.3f $worst]]
}
close $stream
utl::info FLW 937 "Functional setup room written for [llength $pins] pins."
