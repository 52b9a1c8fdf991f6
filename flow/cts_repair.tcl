# Timing repair on the built tree, at the slow and fast corners

# The constraints are read again with the tree in place, so that the divided clocks and the
# port budgets take the tree's latency.
set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root buffers over the fanout limit are split first, so that the balance measures the final tree
source $::env(FLOW_DIR)/clock_fanout.tcl
estimate_parasitics -placement

# The ungated registers' own tree is brought to the gated ones' mean before timing is repaired
# The designed distribution balances them by construction instead
if {![info exists ::env(CLOCK_DISTRIBUTION)] || !$::env(CLOCK_DISTRIBUTION)} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  estimate_parasitics -placement
}

# Electrical repair with margins ahead of timing repair: scan_lockup_3 drove 276 fF over a
# 1.4 mm stitch at 1.69 ns of slew (under the latch's limits, so no repair took it), which made
# the latch the slowest launch of its out_launch-to-core window (trial on run 21's placement)
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Setup is repaired to 0.2 ns of margin, since the routed chip read worse than this stage in run 14
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $report
}
