# Core clock trunk: an H-tree of large buffers from the core_clk pad to one tap per band

# The stock tree from the west pad clocked the registers beside the pad 1.9 ns before the far
# bands. The trunk brings the clock to the centre of the core first and splits it there, so that
# every band's tap sees the same wire and the same number of stages. The tree builder then builds
# only the leaf trees below the taps (CTS_ARGS with -clk_nets), with the coarse gates at their taps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $units}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set stage_length [expr {[info exists ::env(CLOCK_TRUNK_STAGE)] ? $::env(CLOCK_TRUNK_STAGE) : 250.0}]

# Root net: the pad's core-side output
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set root_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set pad_x [expr {double($pad_x) / $units}]
set pad_y [expr {double($pad_y) / $units}]

# Taps at the centres of four equal bands, fed through two branch points
set band_count 4
set band_width [expr {($core_right - $core_left) / $band_count}]
set centre_x [expr {($core_left + $core_right) / 2}]
set branch_x [list [expr {$core_left + $band_width}] [expr {$core_right - $band_width}]]

set trunk_count 0
proc place_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# A run of buffers from a net to a point, each stage at most stage_length long; returns the last
# stage's output net
proc buffer_run {from_net x0 y0 x1 y1 stages name} {
  set net $from_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set inst [place_buffer "clock_trunk_${name}_$stage" $x $y]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block "clock_trunk_${name}_$stage"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr ::trunk_count
  }
  return $net
}

# The sinks are taken off the root before the trunk is hung on it
set sinks {}
foreach iterm [$root_net getITerms] {
  if {$iterm ne $pad_pin} {
    lappend sinks $iterm
  }
}

# Both halves get the same number of stages, so the taps stay level
set feed_stages [expr {int(ceil(hypot($centre_x - $pad_x, $core_middle_y - $pad_y) / $stage_length))}]
set centre_net [buffer_run $root_net $pad_x $pad_y $centre_x $core_middle_y $feed_stages centre]
set branch_stages [expr {int(ceil(($centre_x - [lindex $branch_x 0]) / $stage_length))}]
set tap_stages [expr {max(1, int(ceil($band_width / 2 / $stage_length)))}]
set tap_nets {}
set tap_x {}
foreach side {west east} branch [lsort -real $branch_x] {
  set branch_net [buffer_run $centre_net $centre_x $core_middle_y $branch $core_middle_y $branch_stages $side]
  foreach offset {-0.5 0.5} {
    set x [expr {$branch + $offset * $band_width}]
    set name "${side}_[expr {$offset < 0 ? "outer" : "inner"}]"
    if {$side eq "east"} {
      set name "${side}_[expr {$offset < 0 ? "inner" : "outer"}]"
    }
    lappend tap_nets [buffer_run $branch_net $branch $core_middle_y $x $core_middle_y $tap_stages $name]
    lappend tap_x $x
  }
}

# Sinks to the tap of their band
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set x [expr {double($x) / $units}]
  set band [expr {max(0, min($band_count - 1, int(($x - $core_left) / $band_width)))}]
  set tap_index [lsearch -exact -real $tap_x [lindex [lsort -real $tap_x] $band]]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap_index]
}
utl::info FLW 940 "Clock trunk: $trunk_count buffers, $feed_stages to the centre, $branch_stages to each branch, $tap_stages to each tap."

# Leaf trees below the taps and below every clock gate
# The tree builder refuses the outputs of the test-mode clock muxes and of clock inverters as
# roots (CTS-0056), so those nets are left out and get no tree of their own here.
set leaf_nets {}
set pending $tap_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $leaf_nets [$net getName]] >= 0} {
    continue
  }
  lappend leaf_nets [$net getName]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm GCLK]
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join $leaf_nets " "]]
utl::info FLW 941 "Leaf trees on [llength $leaf_nets] clock nets."
