# Delay cells at hold endpoints that the resizer leaves, for flow/eco.tcl and flow/eco_hold.tcl
#
# The resizer gives up on some input and register paths (RSZ-0064) although their setup has
# nanoseconds to spare. Each such endpoint gets an sg13g2_dlygate4sd1_1 at its pin while its
# slow-corner setup keeps a floor. Hold is judged at both flow corners, since the lane inputs miss
# it at the slow one too. Path slacks come in seconds.

# Worst slow-corner setup slack at a pin, in seconds, or "" where nothing is timed to it.
# find_timing_paths gives one path for each path group, so the worst is taken over all of them.
proc worst_setup_slack {pin} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold endpoints under margin_ns whose setup keeps setup_floor_ns, as {pin x y} in microns
proc hold_cell_targets {margin_ns setup_floor_ns} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ns \
                      -group_path_count 500 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]]
  }
  set targets {}
  foreach name $hold_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set setup [worst_setup_slack $pin]
    if {$setup eq "" || $setup < $setup_floor_ns * 1e-9} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend targets [list $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $targets
}

# One delay cell at each target's pin, named prefix_N; returns the count. Each query ends the
# path objects of the one before, and so does an edit, so the targets are names.
proc insert_hold_cells {targets prefix} {
  set count 0
  foreach target $targets {
    lassign $target pin x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}
