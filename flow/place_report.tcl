# Placement checks and reports: constraints, supplies, slow-corner setup

# Unconstrained endpoints, apart from the ports of forwarded clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listing $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained {}
set file [open $listing]
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || $pin in $clock_ports} {
    continue
  }
  lappend unconstrained $pin
}
close $file
if {[llength $unconstrained] > 0} {
  utl::error FLW 904 "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

# Supplies of the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Slow-corner setup
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout} >> $report
report_design_area >> $report

