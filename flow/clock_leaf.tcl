# Clock leaves that span two groups of sinks, for the ECO sessions on the routed database
#
# The tree builder's sink clustering leaves a few leaf nets with one group of sinks next to the
# driver and another several hundred microns away. The far group sees the slow edge of the long
# wire. flow/eco_shift.tcl splits the out_tx launch leaves this way, and flow/eco.tcl the leaves
# whose clock pins come out over the slew bound.

# A pin's place in microns
proc pin_location {name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Splits the loads of a net at the widest gap between neighbours along either axis, if that gap
# is at least min_gap microns. The group farther from the driver gets a buffer of its own at its
# centre of gravity. Returns the far group's pins, or an empty list where no gap is wide enough.
proc split_clock_leaf {net min_gap buffer_cell name} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list {*}[pin_location [get_full_name $pin]] [get_full_name $pin]]
  }
  if {[llength $loads] < 2} {
    return {}
  }
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $loads]
    set gap 0
    set split($axis) 1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set width [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$width > $gap} {
        set gap $width
        set split($axis) $index
      }
    }
    set widest($axis) $gap
  }
  set axis [expr {$widest(1) > $widest(0) ? 1 : 0}]
  if {$widest($axis) < $min_gap} {
    return {}
  }
  set sorted [lsort -real -index $axis $loads]
  set driver_location [pin_location [get_full_name [get_pins -of_objects $net -filter "direction == output"]]]
  set low [lrange $sorted 0 [expr {$split($axis) - 1}]]
  set high [lrange $sorted $split($axis) end]
  set far [expr {abs([lindex $low 0 $axis] - [lindex $driver_location $axis])
                 < abs([lindex $high end $axis] - [lindex $driver_location $axis]) ? $high : $low}]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set pins [lmap load $far {lindex $load 2}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  return $pins
}
