# Drive strengths within a cell family, for the routed ECO sessions

# The next drive strength of a cell's family, as sg13g2_buf_1 to sg13g2_buf_2, or empty
proc stronger_master {name} {
  if {![regexp {^([a-z0-9_]+)_([0-9]+)$} $name -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list [get_name $cell] $other]
    }
  }
  return [lindex $best 0]
}
