# Trial global route of the placed database, for congestion before the clock tree
read_db $::env(FLOW_DB)

source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global_route stops with an error when overflow remains
global_route -congestion_report_file $::env(FLOW_REPORTS)/3_8_global_route_congestion.rpt -verbose
report_wire_length -net * -global_route -summary
