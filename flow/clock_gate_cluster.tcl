# Clock gates cloned into clusters of nearby registers, each clone beside its cluster

# A gate of the library drives a large group only through a sub-tree of its own, which made the
# gated registers up to 1.6 ns later than ungated ones. Each gate with more registers than a
# cluster holds is cloned, its registers split by halving along the longer side of their box, so
# that every clone drives one small, close group.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cluster_size 16
set cluster_clones 0

proc split_sinks {sinks} {
  if {[llength $sinks] <= $::cluster_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  if {[llength $sinks] <= $cluster_size} {
    continue
  }

  set clusters [split_sinks $sinks]
  set number 0
  foreach cluster $clusters {
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster] * $units)}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster] * $units)}]

    # The first cluster keeps the gate
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_cluster$number"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set cluster_net [odb::dbNet_create $block "[$clock_net getName]_cluster$number"]
    $cluster_net setSigType CLOCK
    [$clone findITerm GCLK] connect $cluster_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $cluster_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr cluster_clones
  }
}
utl::info FLW 960 "Clock gate clones by cluster: $cluster_clones."
