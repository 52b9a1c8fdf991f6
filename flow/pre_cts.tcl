# Ahead of the clock tree: gate clones, delay chains on the tester's inputs, electrical repair

# The designed distribution of runs/clock_distribution.rst is a trial variant (CLOCK_DISTRIBUTION=1)
if {[info exists ::env(CLOCK_DISTRIBUTION)] && $::env(CLOCK_DISTRIBUTION)} {
  source $::env(FLOW_DIR)/clock_distribution.tcl
} else {
  # The clones share their unit's enable net, which then spans the die: run 14 kept a slew of
  # 3.0 ns at the clones' GATE pins to sign-off, since no electrical repair ran between the cloning
  # and the routed ECO. repair_design now buffers it below, on placement parasitics.
  source $::env(FLOW_DIR)/clock_gate_split.tcl

  # Right-sized clock buffers: left to itself the builder made all 1,681 of run 25's clock
  # buffers sg13g2_buf_16, which cost 2.9 mW at full load against this choice (trial ct3)
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8]
}

source $::env(FLOW_DIR)/shift_delays.tcl
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
