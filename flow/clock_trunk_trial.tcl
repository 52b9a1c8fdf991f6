# Trial of the clock trunk on a placed stage, against the flow's own tree of the same placement
# (CLOCK_TRUNK_TRIAL: stock, trunk, folded for the trunk with one level of gates, clustered for
# that with each gate cloned into small clusters)
# Each reports clock arrival by gate group at the slow corner on placement parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CLOCK_TRUNK_TRIAL) eq "stock"} {
  load_design 4_cts.odb 4_cts.sdc
} else {
  load_design 3_place.odb 3_place.sdc
  source $::env(FLOW_DIR)/clock_gate_split.tcl
  if {$::env(CLOCK_TRUNK_TRIAL) in {folded clustered}} {
    source $::env(FLOW_DIR)/clock_gate_fold.tcl
  }
  if {$::env(CLOCK_TRUNK_TRIAL) eq "clustered"} {
    source $::env(FLOW_DIR)/clock_gate_cluster.tcl
  }
  source $::env(FLOW_DIR)/clock_trunk.tcl
  repair_clock_inverters
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  estimate_parasitics -placement
  detailed_placement
}

set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_groups.tcl
report_clock_groups $::env(REPORTS_DIR)/4_trunk_trial_$::env(CLOCK_TRUNK_TRIAL).rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
