# Ahead of the clock tree: gate clones, delay chains on the tester's inputs, electrical repair

# The clones share their unit's enable net, which then spans the die: run 14 kept a slew of 3.0 ns
# at the clones' GATE pins to sign-off, since no electrical repair ran between the cloning and the
# routed ECO. repair_design now buffers it here, on placement parasitics.
source $::env(FLOW_DIR)/clock_gate_split.tcl
source $::env(FLOW_DIR)/shift_delays.tcl
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
