# Coarse clock gates cloned by region along the die, ahead of the clock tree

# A unit's coarse gate drives every register of the unit, and some units (the counter, line
# processor and BIST controller) reach both ends of the 3.3 mm core. One gate then needs a
# sub-tree across the die, and its registers were clocked up to 2.5 ns after the ungated ones
# (run 11). Each such gate is cloned once for every band of about 800 um that its sinks cover,
# and each clone takes the sinks of its own band. The clones share the enable and test enable,
# so they open and close together.
set band_width 800.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clones 0

foreach gate [$block getInsts] {
  if {![string match "u_core.u_gate_*.u_cell" [$gate getName]]} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set left [lindex $xs 0]
  set spread [expr {[lindex $xs end] - $left}]
  set bands [expr {int(ceil($spread / $band_width))}]
  if {$bands < 2} {
    continue
  }

  # Sinks by band
  set members [dict create]
  foreach sink $sinks {
    set band [expr {min($bands - 1, int(([lindex $sink 1] - $left) / ($spread / $bands)))}]
    dict lappend members $band $sink
  }

  dict for {band group} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {int($sum_x / [llength $group] * $units)}]
    set y [expr {int($sum_y / [llength $group] * $units)}]

    # The first band keeps the original gate
    if {$band == [lindex [dict keys $members] 0]} {
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_band$band"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set band_net [odb::dbNet_create $block "[$clock_net getName]_band$band"]
    $band_net setSigType CLOCK
    [$clone findITerm GCLK] connect $band_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $band_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
    utl::info FLW 930 "[$clone getName] takes [llength $group] sinks of [$gate getName]."
  }
}

utl::info FLW 931 "Cloned coarse clock gates: $clones."
