# Core clock distribution: coarse gates cloned by tap cluster, fine gates cloned by leaf cluster
# behind them, a stand-in buffer wherever a register has no gate at that level, a placed buffer
# behind every gate and stand-in, and the tree builder's top tree from the pads to the taps

# Every core_clk register then passes the same stages: the top tree, a coarse gate (or stand-in),
# its tap root and tap buffer, a fine gate (or stand-in) and its leaf buffer. In run 25 a register
# saw between none and three gate levels, each with a sub-tree of its own, which gave 2.2 ns of
# skew, and the builder made every clock buffer an sg13g2_buf_16, 100 um apart
# (runs/clock_distribution.rst).
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set ::gate_cell $::env(CLOCK_GATE_CELL)
set leaf_size $::env(CLOCK_CLUSTER_SIZE)
set tap_size $::env(CLOCK_TAP_SIZE)

# A stand-in is the buffer closest to the clock gate in delay (slow corner, 20 fF: 0.18 ns against
# the gate's 0.22). With sg13g2_buf_2 (0.15 ns) the ungated registers came 0.2 ns early.
set ::stand_in_master [[ord::get_db] findMaster sg13g2_buf_1]

proc place_at {inst x y} {
  $inst setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $inst setPlacementStatus PLACED
}

proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# Halves a list of {iterm x y} along the longer side of its box until each part has at most size
# sinks and a box no longer than span
proc split_sinks {sinks size {span Inf}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
}

proc centre {cluster} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
  return [list $x $y]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# One gate level instead, as a trial (CLOCK_ONE_LEVEL=1, trials ct1 and ct4)
set ::one_level [expr {[info exists ::env(CLOCK_ONE_LEVEL)] && $::env(CLOCK_ONE_LEVEL)}]
if {$::one_level} {
  source $::env(FLOW_DIR)/clock_gate_fold.tcl
}

# A copy of gate on the same clock and enables, driving a new net
proc clone_gate {gate net_name suffix} {
  set clone [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_$suffix"]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $::block "${net_name}_$suffix"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return [list $clone $net]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::gate_cell}]
}

proc is_coarse {inst} {
  return [expr {!$::one_level && [is_gate $inst] && [string match u_core.u_gate_*.u_cell* [$inst getName]]}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[sink_location $iterm]]
    }
  }
  return $sinks
}

# Splits a gate's sinks into clusters of at most size, each behind its own clone at its centre,
# and returns the gate and its clones
proc clone_by_cluster {gate size {span Inf}} {
  set clock_net [[$gate findITerm GCLK] getNet]
  set clones {}
  foreach cluster [split_sinks [clock_sinks $clock_net] $size $span] {
    if {$clones eq ""} {
      set clone $gate
    } else {
      lassign [clone_gate $gate [$clock_net getName] cluster[llength $clones]] clone net
      move_sinks $cluster $net
    }
    place_at $clone {*}[centre $cluster]
    lappend clones $clone
  }
  return $clones
}

# Puts the sinks of net that match kind (registers: every sink but gates and muxes; drivers:
# every sink but coarse gates and muxes) in clusters of at most size behind stand-in buffers,
# and returns the stand-ins
proc stand_in_clusters {net name kind size {span Inf}} {
  set sinks {}
  foreach sink [clock_sinks $net] {
    set inst [[lindex $sink 0] getInst]
    if {[string match sg13g2_mux* [[$inst getMaster] getName]] || [is_coarse $inst]} {
      continue
    }
    if {$kind eq "registers" && [is_gate $inst]} {
      continue
    }
    lappend sinks $sink
  }
  return [buffer_clusters $net $sinks $name $::stand_in_master $size $span]
}

# Moves sinks in clusters of at most size behind new buffers of master on net, each at the
# centre of its cluster, and returns the buffers
proc buffer_clusters {net sinks name master size {span Inf}} {
  set buffers {}
  if {$sinks eq ""} {
    return $buffers
  }
  foreach cluster [split_sinks $sinks $size $span] {
    set buffer [odb::dbInst_create $::block $master "${name}_[llength $buffers]"]
    set cluster_net [odb::dbNet_create $::block "${name}_[llength $buffers]_clk"]
    $cluster_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $cluster_net
    move_sinks $cluster $cluster_net
    place_at $buffer {*}[centre $cluster]
    lappend buffers $buffer
  }
  return $buffers
}

# Inverters are cloned next to their registers first, as the tree builder's own step would do
# later, so that each takes a register's place in a cluster and no leaf buffer gains their fanout
repair_clock_inverters

# Clock muxes on the pad net
set root_net [[[$::block findInst u_pad_core_clk] findITerm p2c] getNet]
set mux_nets {}
set root_nets [list [$root_net getName]]
foreach sink [clock_sinks $root_net] {
  set mux [[lindex $sink 0] getInst]
  if {[string match sg13g2_mux* [[$mux getMaster] getName]]} {
    lappend mux_nets [[$mux findITerm X] getNet]
    set other [[$mux findITerm A0] getNet]
    set driver [$other getFirstOutput]
    if {$driver ne "NULL" && [string match PAD* [[[$driver getInst] getMaster] getType]]} {
      lappend root_nets [$other getName]
    }
  }
}

# Leaf level
# Every fine gate is cloned into clusters of nearby registers, no wider than the tree builder's
# clusters, since the registers of one gate can lie 800 um apart. A register that hangs straight
# on a coarse gate, on the pad net or on a clock mux goes in a cluster behind a stand-in buffer,
# which takes the place of the fine gate that it does not have.
set leaf_span $::env(CTS_CLUSTER_DIAMETER)
set leaf_drivers {}
set coarse_gates {}
foreach gate [$::block getInsts] {
  if {[is_coarse $gate]} {
    lappend coarse_gates $gate
  } elseif {[is_gate $gate] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    lappend leaf_drivers {*}[clone_by_cluster $gate $leaf_size $leaf_span]
  }
}
set fine_gates [llength $leaf_drivers]
foreach gate $coarse_gates {
  lappend leaf_drivers {*}[stand_in_clusters [[$gate findITerm GCLK] getNet] "[$gate getName]_leaf" registers $leaf_size $leaf_span]
}
lappend leaf_drivers {*}[stand_in_clusters $root_net clock_ungated registers $leaf_size $leaf_span]
foreach net $mux_nets {
  lappend leaf_drivers {*}[stand_in_clusters $net "[$net getName]_leaf" registers $leaf_size $leaf_span]
}
utl::info FLW 960 "Leaf level: $fine_gates fine gates and clones, [expr {[llength $leaf_drivers] - $fine_gates}] stand-in buffers."

# Tap level
# Each coarse gate is cloned into clusters of at most tap_size leaf drivers, so that a closed gate
# stops its whole cluster, no gate drives a tree across the die, and every clone drives the same
# small tree. The leaf drivers on the pad net that have no coarse gate are clustered the same way
# behind stand-ins. The pad net's leaf drivers lie all over the die, and a tap net of 900 um took
# 0.5 ns more than the others, so taps are bounded in span too. Clusters of 16 leaf drivers within
# 450 um instead of 8 within 300 um take the top tree, which runs in every cycle, from 206 sinks
# and 43 buffers to 119 and 27 (500 um stages).
# The pad net's own taps run in every cycle too and may span 900 um. At 450 um the ungated
# registers behind them held the earliest pin (2.71 ns against a mean of 2.94), so the longer tap
# nets cost no skew.
set tap_span 450
set pad_tap_span 900
set tap_drivers {}
if {!$::one_level} {
  foreach gate $coarse_gates {
    lappend tap_drivers {*}[clone_by_cluster $gate $tap_size $tap_span]
  }
  set coarse_count [llength $tap_drivers]
  lappend tap_drivers {*}[stand_in_clusters $root_net clock_tap drivers $tap_size $pad_tap_span]
  foreach net $mux_nets {
    lappend tap_drivers {*}[stand_in_clusters $net "[$net getName]_tap" drivers $tap_size $tap_span]
  }
  utl::info FLW 961 "Tap level: $coarse_count coarse gates and clones, [expr {[llength $tap_drivers] - $coarse_count}] stand-in buffers."
}

# Leaf and tap buffers
# Every leaf and tap driver drives buffers only, so that every register sees the same stages below
# the top tree whatever the size of its cluster. A leaf buffer takes at most 8 registers, the
# library's fanout limit. Tap buffers are sg13g2_buf_8, since those behind stand-ins run in every
# cycle, and an sg13g2_buf_16 there cost idle power for no gain in delay. The leaf buffers of the
# ungated registers run in every cycle too, and sg13g2_buf_4 there saves idle power without
# moving the earliest pins.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set ungated_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_buffers 0
foreach driver $leaf_drivers {
  set net [[$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "X"}]] getNet]
  set master [expr {[string match clock_ungated_* [$driver getName]] ? $ungated_master : $leaf_master}]
  incr leaf_buffers [llength [buffer_clusters $net [clock_sinks $net] "[$driver getName]_buffer" $master 8 $leaf_span]]
}

# A tap cluster of 16 needs one or two tap buffers up to 450 um apart. Driven straight from the
# gate clones, the latest pins came 0.3 ns later than with clusters of 8 (skew 0.74 ns). Each tap
# driver therefore drives a single tap root, which drives the tap buffers, so that every clone and
# stand-in sees the same load.
set tap_buffers 0
foreach driver $tap_drivers {
  set net [[$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "X"}]] getNet]
  set span [expr {[string match clock_tap_* [$driver getName]] ? $pad_tap_span : $tap_span}]
  incr tap_buffers [llength [buffer_clusters $net [clock_sinks $net] "[$driver getName]_buffer" $tap_master 8 $span]]
  incr tap_buffers [llength [buffer_clusters $net [clock_sinks $net] "[$driver getName]_root" $tap_master Inf]]
}

# Mux outputs
# The tree builder refuses a mux output as a root (CTS-0056), so the tap drivers behind each mux
# get a small tree of tap buffers here, a level at a time, until the mux drives at most 8.
foreach net $mux_nets {
  set level 0
  while {[llength [clock_sinks $net]] > 8} {
    incr tap_buffers [llength [buffer_clusters $net [clock_sinks $net] "[$net getName]_top$level" $tap_master 8]]
    incr level
  }
}
utl::info FLW 962 "Buffers: $leaf_buffers behind leaf drivers, $tap_buffers behind tap drivers."

# Tree builder: the top tree only, from the clock pads to the tap drivers, with long stages. The
# mux outputs are left out, since the builder refuses them as roots (CTS-0056), and the nets below
# the tap drivers are built above.
# The builder sizes the whole top tree after its root buffer, so with sg13g2_buf_16 at the root
# every top-tree buffer was an sg13g2_buf_16 whatever the buffer list. sg13g2_buf_8 throughout
# saved 0.43 mW at every load and left the skew as it was.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $root_nets " "] \
  -distance_between_buffers $::env(CLOCK_STAGE_LENGTH) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -root_buf sg13g2_buf_8 \
  -buf_list sg13g2_buf_8 -sink_clustering_buffer $::env(CLOCK_LEAF_CELL)]
