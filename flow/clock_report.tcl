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

# Arrivals by gate group
# Each register and macro clock pin of core_clk joins the group of the outermost clock gate or
# clock mux between it and the pad: a coarse gate and its band clones form one group (the name
# up to u_cell), the gates that synthesis inferred one group, the pins with no gate or mux above
# them the group "ungated".
proc group_of {iterm} {
  set group ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL) || [string match sg13g2_mux2_* $master]} {
      set name [$inst getName]
      if {[regexp {^(.*)\.u_cell} $name -> unit]} {
        set group $unit
      } elseif {[string match sg13g2_mux2_* $master]} {
        set group $name
      } else {
        set group "gates from synthesis"
      }
    }
    set next NULL
    foreach pin_name {A CLK A1} {
      set candidate [$inst findITerm $pin_name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set iterm $next
  }
  return $group
}
set groups {}
foreach pin [dict get $sinks core_clk] {
  set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  dict lappend groups [group_of [sta::sta_to_db_pin $pin]] [list $late $early]
}
puts $report ""
puts $report "core_clk by outermost clock gate or mux (func mode of the stage's constraints), in ns"
puts $report [format "%-44s %6s %8s %8s %8s %8s" group pins late_min late_mean late_max early_min]
set rows {}
dict for {group values} $groups {
  set late [lsort -real [lmap value $values {lindex $value 0}]]
  set early [lsort -real [lmap value $values {lindex $value 1}]]
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  lappend rows [list $group [llength $late] [lindex $late 0] [expr {$sum / [llength $late]}] \
    [lindex $late end] [lindex $early 0]]
}
foreach row [lsort -real -index 3 $rows] {
  puts $report [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clocks.rpt]

# The core_clk distribution for flow/clock_tree_image.py, in microns: the die, the macros, and one
# row for each connection from a clock net's driver to a load whose pin core_clk reaches, with the
# load's late arrival in ns
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $::env(REPORTS_DIR)/${stage}_clock_tree.tsv w]
set die [$block getDieArea]
puts $stream [join [list die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $stream [join [list macro [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] \t]
  }
}
set connections 0
set unnamed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unnamed
      continue
    }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    lassign [$iterm getAvgXY] found x1 y1
    puts $stream [join [list connection [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
      [expr {double($x1) / $units}] [expr {double($y1) / $units}] [format %.3f $late]] \t]
    incr connections
  }
}
close $stream
if {$unnamed > 0 || $connections == 0} {
  utl::error FLW 958 "Clock tree table: $connections connections, $unnamed load pins not found by the timer."
}
utl::info FLW 959 "Clock tree table: $connections core_clk connections."
