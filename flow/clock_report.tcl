# Clock insertion delay and skew of one stage, every register and macro counted
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(CLOCK_REPORT_DB)]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated
if {[grt::have_routes] || [regexp {^[56]_} $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_clock_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_clock_report.spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
puts $report "Clock latency at every register and macro clock pin, in ns"
puts $report [format "%-12s %6s %8s %8s %8s %8s %8s %8s" clock pins late_min late_mean late_max skew early_min early_max]

# Arrivals by clock
# Latency counts from the clock's rising edge at its source, so a pin behind an inverter takes the
# arrival of its falling transition. Clock gates count as registers in the timer and are left out.
# The late arrival is the slow corner's and the early one the fast corner's.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(CLOCK_GATE_CELL)} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
dict for {clock pins} $sinks {
  set edge [lindex [[get_clocks $clock] waveform] 0]
  set late {}
  set early {}
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    lappend late [expr {min($rise, $fall) - $edge}]
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    lappend early [expr {min($rise, $fall) - $edge}]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set late_min [lindex $late 0]
  set late_max [lindex $late end]
  puts $report [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $pins] \
    $late_min [expr {$sum / [llength $late]}] $late_max [expr {$late_max - $late_min}] \
    [lindex $early 0] [lindex $early end]]
}

close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clocks.rpt]
