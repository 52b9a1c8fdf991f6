# Clock buffers over the library's fanout limit, split on the built tree ahead of timing repair

# With a stage every 300 um (CTS_BUF_DISTANCE in flow/config.mk) the tree builder puts no buffer
# on the short upper branches of a small gated net's H-tree, so the net's root buffer drives the
# 16 buffers of the tree's fourth level through unbuffered wire. Run 27 signed off 15 such root
# buffers (clkbuf_0_*) at fanout 16 against the limit of 8, and a 100 um stage, which buffers every
# branch point, chained sg13g2_buf_16 cells along every wire (trial ct3). Here the loads of every
# clock net driven by a buffer are halved along the longer side of their box until each part holds
# at most 8, and each part gets a copy of the driver at its loads' centroid, which is where the
# H-tree's buffered branch point would stand. Detailed placement legalizes the copies.

set clock_fanout_limit 8
set clock_fanout_block [ord::get_db_block]

# Loads halved along the longer side of their box, until each part holds at most the limit
proc clock_fanout_parts {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $axis] [$load getId] $load]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [clock_fanout_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_fanout_parts [lrange $sorted $half end] $limit]]
}

set clock_fanout_nets {}
foreach net [$clock_fanout_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $clock_fanout_limit} {
    lappend clock_fanout_nets [list $net $driver $loads]
  }
}

set clock_fanout_cells 0
foreach entry $clock_fanout_nets {
  lassign $entry net driver loads
  set master [[$driver getInst] getMaster]
  foreach part [clock_fanout_parts $loads $clock_fanout_limit] {
    set x 0
    set y 0
    foreach load $part {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name "clock_fanout_$clock_fanout_cells"
    set inst [odb::dbInst_create $clock_fanout_block $master $name]
    $inst setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set part_net [odb::dbNet_create $clock_fanout_block "${name}_net"]
    $part_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $part_net
    foreach load $part {
      $load disconnect
      $load connect $part_net
    }
    incr clock_fanout_cells
  }
  utl::info FLW 970 "Clock fanout: [$net getName] drove [llength $loads] loads from\
    [[$driver getInst] getName]; now [llength [clock_fanout_parts $loads $clock_fanout_limit]] copies."
}
global_connect
utl::info FLW 971 "Clock fanout: [llength $clock_fanout_nets] clock nets over $clock_fanout_limit loads,\
  $clock_fanout_cells buffer copies."
