# Output lane at one corner with every clock propagated
# Sign-off times the forwarded clock one corner at a time, since with both corners loaded its
# latency mixes them. Before the tree the core clock is ideal, so the divider and pad paths are
# all that the latencies hold.
set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "max" : "min"}]
set lane_ports [get_ports {out_data* out_frame}]
set report $::env(REPORTS_DIR)/3_output_lane_$corner.rpt
report_checks -path_delay $check -to $lane_ports -format full_clock_expanded > $report
report_checks -path_delay $check -to $lane_ports -group_path_count 10 -format end >> $report
