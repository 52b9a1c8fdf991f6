# Output lane and whole-design timing at one corner with every clock propagated
# Sign-off times the forwarded clock one corner at a time, since with both corners loaded its
# latency mixes them. Before the tree the core clock is ideal, so the divider and pad paths are
# all that the latencies hold.
set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(LANE_STAGE)] ? $::env(LANE_STAGE) : "3_6_place_repair_timing"}]
set prefix [string index $stage 0]
read_db $::env(RESULTS_DIR)/$stage.odb
# The functional constraints, as sign-off reads them: the stage SDC carries the flow's own false
# path to the output lane from the tree on, and would leave these reports empty.
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$prefix >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "max" : "min"}]
set lane_ports [get_ports {out_data* out_frame}]
if {[llength [find_timing_paths -path_delay $check -to $lane_ports]] == 0} {
  error "no timed path to the output lane at the $corner corner"
}
set report $::env(REPORTS_DIR)/${prefix}_output_lane_$corner.rpt
report_checks -path_delay $check -to $lane_ports -format full_clock_expanded > $report
report_checks -path_delay $check -to $lane_ports -group_path_count 10 -format end >> $report

# Whole design at this corner
report_worst_slack -$check -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay $check -group_path_count 2 -format end >> $report
