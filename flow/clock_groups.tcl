# Clock arrival at the slow corner by gating depth and outermost coarse gate

proc report_clock_groups {file} {
  set groups {}
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] eq $::env(CLOCK_GATE_CELL)} {
      continue
    }

    # Walk up to the clock source, counting gates
    set current $pin
    set gates {}
    for {set step 0} {$step < 80} {incr step} {
      set net [get_nets -quiet -of_objects $current]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      if {[get_property $driver_cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
        lappend gates [regsub {_band[0-9]+} [get_full_name $driver_cell] {}]
        set current [get_pins [get_full_name $driver_cell]/CLK]
      } else {
        set inputs [get_pins -of_objects $driver_cell -filter "direction == input"]
        if {[llength $inputs] < 1} {
          break
        }
        set current [lindex $inputs 0]
      }
    }

    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} {
      continue
    }
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set outer [lindex $gates end]
    if {![string match u_core.u_gate_* $outer]} {
      set outer [expr {$outer eq "" ? "ungated" : "fine gate only"}]
    }
    dict lappend groups "[llength $gates] $outer" $arrival
    lappend arrivals $arrival
  }

  set stream [open $file w]
  puts $stream [format "%-5s %-36s %6s %7s %7s %7s" levels group pins min mean max]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $stream [format "%-5s %-36s %6d %7.3f %7.3f %7.3f" [lindex $key 0] [lrange $key 1 end] \
      [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
  set arrivals [lsort -real $arrivals]
  puts $stream [format "core_clk %d pins, %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  close $stream
  puts [exec cat $file]
}
