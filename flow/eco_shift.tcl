# Scan shift ECO on the routed database, ahead of the functional ECO
#
# In shift the tester drives the lanes, chip_id and line_trig with a hold budget of 0 ns at the
# pins, while core_clk reaches the registers about 3 ns after its pad (slow corner). Every register
# pin that those inputs reach and that misses hold in shift gets delay cells on its own branch,
# beside the pin, as far as its functional setup room allows. That room comes from the functional
# session of flow/eco_budget.tcl, since a delay cell costs a pin's functional bound what it gives
# its shift hold. The scan chains start on falling-edge lane flops (flow/scan_stitch.tcl), so their
# heads need no delay. The first stages of the synchronizers get the same treatment for the paths
# from their source registers: in shift the lane-domain flops take the test clock early, while the
# tree balance of flow/clock_balance.tcl puts the ungated synchronizer flops at the core's mean.
#
# The same session moves two clock branches that shift binds, the padding of the out_tx launch
# tree and one of its leaves, and it buffers the scan_en delay chain's last cell. Hold is judged in the shift mode alone, as sign-off judges
# each mode, at both flow corners, on the extraction of flow/eco_parasitics.tcl. New nets have no
# parasitics until the functional ECO routes the chip again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(CORDOBA_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_parasitics.tcl
source $::env(FLOW_DIR)/clock_leaf.tcl
source $::env(FLOW_DIR)/cell_sizes.tcl
utl::info FLW 934 "Shift ECO parasitics from the [eco_read_parasitics $::env(RESULTS_DIR)/5_eco_shift.spef] extraction."

source $::env(FLOW_DIR)/shift_targets.tcl
set tester_inputs [shift_tester_inputs]
set first_stages [synchronizer_first_stages]

# Functional setup room by pin, in ns
set room {}
set stream [open $::env(RESULTS_DIR)/5_eco_budget.txt]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict set room {*}$line
  }
}
close $stream

set report $::env(REPORTS_DIR)/5_eco_shift.rpt
file delete $report
proc record {report label} {
  set stream [open $report a]
  puts $stream $label
  close $stream
  foreach corner {slow fast} {
    foreach check {min max} {
      set stream [open $report a]
      puts $stream "shift $corner $check"
      close $stream
      report_checks -path_delay $check -scenes $corner -format slack_only >> $report
    }
  }
}
record $report "Before the shift ECO"

# Hold endpoints that keep less than the margin, as {pin slack_ns branch}, on paths from the
# given ports or to the given pins. The branch is the first pin after the pad on the worst path,
# or empty for a path from a register.
proc hold_ends {direction objects margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min $direction $objects -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
    set pad [lsearch -glob $names */p2c]
    set branch [expr {$pad < 0 ? "" : [lindex $names [expr {$pad + 1}]]}]
    lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}] $branch]
  }
  return $ends
}

remove_fillers
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Lane test clock
# Run 21 put a delay cell on the lane clock mux's test input, to move the lane flops toward the
# core's mean in shift. They were not the early pins: the early ones were the ungated registers'
# own tree (1.61 ns against a mean of 3.06 ns), and the lane flops came out the latest (up to
# 4.01 ns), which only costs their inputs' hold against the tester. The ungated tree is now
# balanced when the tree is built (flow/clock_balance.tcl), and the test input keeps its tree.

# Launch tree padding
# The tree builder balanced the out_tx launch flops against the core with strings of single-load
# buffers behind the launch mux, which made them the latest clock pins (4.08 ns) and left
# out_frame 0.197 ns short in shift (run 19). Each buffer that drives only the next buffer of the
# string is taken out. In func the launch flops keep 1.7 ns of output setup, 3.8 ns of output hold
# and 2.2 ns of setup from the core (run 19), so the earlier clock is affordable there.
proc launch_tree_nets {} {
  set nets [get_nets -of_objects [get_pins u_core.u_out_tx.u_out_launch_mux.u_cell/X]]
  set tree {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend tree $net
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return $tree
}
set padding {}
foreach net [launch_tree_nets] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property $driver ref_name]]
      && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
    lappend padding [get_full_name $driver]
  }
}
# remove_buffers with no name strips every buffer, the clock tree too
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}
utl::info FLW 939 "Launch tree padding taken out: [llength $padding] buffers."

# Launch leaves that span two groups of flops
# One leaf drove two groups of launch flops about 800 um apart, and the far group saw 164 ps of
# clock slew against 150 ps (run 19). The group beyond the widest gap gets a buffer of its own.
set leaves 0
foreach net [launch_tree_nets] {
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 4} {
    continue
  }
  if {[llength [split_clock_leaf $net 200 sg13g2_buf_16 eco_launch_leaf_$leaves]] > 0} {
    incr leaves
  }
}
utl::info FLW 941 "Launch leaves split: $leaves."

# Hold at the tester's inputs
# The long cell while more than 0.5 ns is missing, the short one after, each only while the pin's
# functional room keeps 0.3 ns. The cells' slow-corner delays with the late derate are about
# 0.63 and 0.24 to 0.36 ns (run 19), and 0.05 ns is added for each cell's wire. A register pin
# without room takes its cell on the path's branch from the pad instead: chip_id reaches the
# configuration counters through the packet compare, whose D pins have 0.46 ns of functional room
# from their own increment, while chip_id's branch keeps most of its one-period bound. A cell put
# on a branch takes over its room, so that the chain that grows there is charged to the branch.
set long_cell sg13g2_dlygate4sd3_1
set short_cell sg13g2_dlygate4sd1_1
set cell_cost [dict create $long_cell 0.70 $short_cell 0.41]
set margin 0.1
set room_margin 0.3
set max_rounds 16
set spent {}
set branch_owner {}
set branch_cells {}
set capped {}
set cells 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set targets {}
  foreach end [concat [hold_ends -from $tester_inputs $margin] [hold_ends -to $first_stages $margin]] {
    lassign $end pin slack branch
    if {$pin ni $capped} {
      dict set targets $pin [list $slack $branch]
    }
  }
  if {[dict size $targets] == 0} {
    break
  }
  utl::info FLW 931 "Shift ECO round $round: [dict size $targets] pins below $margin ns."
  # Names first: each edit ends the path objects of the query before it
  set branched {}
  dict for {pin target} $targets {
    lassign $target slack branch
    set cell [expr {$slack < $margin - 0.5 ? $long_cell : $short_cell}]
    set site ""
    foreach candidate [list $pin $branch] {
      if {$candidate eq "" || $candidate in $branched} {
        continue
      }
      set owner [expr {[dict exists $branch_owner $candidate] ? [dict get $branch_owner $candidate] : $candidate}]
      if {![dict exists $room $owner]} {
        utl::warn FLW 946 "Shift ECO: no functional room known for $owner, so it gets no cell."
        continue
      }
      set left [expr {[dict get $room $owner] - $room_margin}]
      if {[dict exists $spent $owner]} {
        set left [expr {$left - [dict get $spent $owner]}]
      }
      foreach size [list $cell $short_cell] {
        if {[dict get $cell_cost $size] <= $left} {
          set site $candidate
          set cell $size
          break
        }
      }
      if {$site ne ""} {
        break
      }
    }
    if {$site eq ""} {
      if {$branch ni $branched} {
        lappend capped $pin
        utl::warn FLW 942 "Shift ECO: $pin stops at [format %.3f $slack] ns of hold, its functional room spent."
      }
      continue
    }
    # One cell a round on a shared branch, since it delays every endpoint behind it
    if {$site eq $branch} {
      lappend branched $branch
    }
    # insert_buffer appends a number to the name that it is given
    set new_cell [insert_buffer -buffer_cell $cell -load_pins [get_pins $site] -location [pin_location $site] \
                    -buffer_name eco_shift_$cells -net_name eco_shift_net_$cells]
    set owner [expr {[dict exists $branch_owner $site] ? [dict get $branch_owner $site] : $site}]
    if {$site eq $branch} {
      dict set branch_owner [get_full_name $new_cell]/A $owner
      lappend branch_cells [get_full_name $new_cell]
    }
    set before_cell [expr {[dict exists $spent $owner] ? [dict get $spent $owner] : 0.0}]
    dict set spent $owner [expr {$before_cell + [dict get $cell_cost $cell]}]
    incr cells
  }
}
if {$round > $max_rounds} {
  utl::warn FLW 932 "Shift ECO: hold below $margin ns after $max_rounds rounds of delay cells."
}
utl::info FLW 933 "Shift ECO delay cells: $cells, pins stopped by their functional room: [llength $capped]."

# Reset removal
# In shift rst_n reaches every flop directly, behind its delay chain (flow/shift_delays.tcl). Run
# 34 missed removal at the core's reset synchronizer by 0.004 ns at the fast corner, while its
# functional paths from rst_n keep nanoseconds of recovery. An endpoint from rst_n under the margin
# gets a short delay cell at its pin, one a round.
set reset_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [lmap end [hold_ends -from [get_ports rst_n] $margin] {lindex $end 0}]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $short_cell -load_pins [get_pins $pin] -location [pin_location $pin] \
      -buffer_name eco_reset_$reset_cells -net_name eco_reset_net_$reset_cells
    incr reset_cells
  }
}
utl::info FLW 973 "Shift ECO: delay cells at reset pins short of removal: $reset_cells."

# Output lane
# In shift the lane carries the scan outputs, launched on the falling edge and due 10 ns before the
# next rising one, with the pad's 4.5 ns into 10 pF in between. Run 34 missed out_frame by 0.380 ns
# at the slow corner: the xor2_1 that forms the word, which has no larger size, drove 75 fF of
# wire to the buffer at the pad with 0.98 ns of slew. On a port under the setup margin, each cell
# of the worst path from the launch register to the pad whose output slew is over 0.3 ns takes
# the next drive strength, or a buffer beside it where it has none.
set lane_margin 0.3
set weak {}
foreach port [get_ports {out_data* out_frame}] {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $port] 0]
  if {$path_end eq "" || [$path_end slack] >= $lane_margin * 1e-9} {
    continue
  }
  set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
  set launch [lindex [lsearch -all -glob $names */CLK] end]
  foreach name [lrange $names [expr {$launch + 1}] end] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output" || $name in $weak} {
      continue
    }
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin slew_max] > 0.3} {
      lappend weak $name
    }
  }
}
# One pass: a new buffer's nets have no parasitics until the functional ECO routes them, so the
# driver would still show its old wire here. Names first, since each edit ends the path objects.
set lane_changes 0
foreach name $weak {
  set cell [get_cells -of_objects [get_pins $name]]
  set master [get_property $cell ref_name]
  set stronger [stronger_master $master]
  if {$stronger ne ""} {
    replace_cell $cell $stronger
    utl::info FLW 974 "Shift ECO: output lane cell [get_full_name $cell] $master to $stronger."
  } else {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_location $name] \
      -buffer_name eco_lane_$lane_changes -net_name eco_lane_net_$lane_changes
    utl::info FLW 974 "Shift ECO: output lane cell [get_full_name $cell] ($master) buffered."
  }
  incr lane_changes
}
utl::info FLW 975 "Shift ECO: output lane changes: $lane_changes."

# The cells at register pins are dont_touch from here on, against the repairs. Those on a branch
# from a pad join them after the electrical repair, which stops (RSZ-3006) at a pad net whose load
# is dont_touch.
proc hold_cells {except} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match eco_shift_* [$inst getName]] && [$inst getName] ni $except} {
      $inst setDoNotTouch 1
    }
  }
}
hold_cells $branch_cells

# scan_en buffer
# The last cell of the scan_en delay chain is dont_touch, so the repair below leaves its net
# alone, and it drove 377.5 fF against 300 fF in shift (run 19). A buffer takes that load.
set scan_enable_driver ""
foreach inst [get_cells shift_delay_scan_en_*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match shift_delay_* [get_full_name [get_cells -of_objects $pin]]]} {
      set scan_enable_driver $output
    }
  }
}
if {$scan_enable_driver eq ""} {
  utl::error FLW 943 "Shift ECO: no end to the scan_en delay chain."
}
# Placing a buffer after a dont_touch driver stops the resizer (RSZ-3003), so it goes in front of
# the loads instead
set scan_enable_loads [get_pins -of_objects [get_nets -of_objects $scan_enable_driver] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $scan_enable_loads \
  -location [pin_location [get_full_name $scan_enable_driver]] \
  -buffer_name eco_scan_enable_buffer -net_name eco_scan_enable_net

# Electrical repair in shift, where scan_en switches: in func and bist it is a constant by case
# analysis
repair_design
hold_cells {}

# Legalize only the new and resized cells
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

record $report "After the shift ECO (new nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts [exec cat $report]
