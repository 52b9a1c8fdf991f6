# Floorplan and scan targets on the databases named by FLOW_DB (placed) and FLOW_FLOORPLAN_DB

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Flow settings from flow/config.mk
set settings {}
set file [open flow/config.mk]
set text [string map {"\\\n" " "} [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}

foreach variable {FLOW_DB FLOW_FLOORPLAN_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "database $variable not given or missing"
  }
}

# Utilization at floorplan, against the target
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK} || [string match CORE_* [$master getType]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {100.0 * $cell_area / $core_area}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_FLOORPLAN_DB)
set target [dict get $settings FLOORPLAN_UTILIZATION_TARGET]
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
puts [format "utilization at floorplan %.1f%%, target %s%%" $floorplan_utilization $target]
if {abs($floorplan_utilization - $target) > 2.0} {
  fail [format "utilization at floorplan %.1f%% is more than 2 points from the target %s%%" $floorplan_utilization $target]
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "utilization after placement %.1f%%" [utilization $block]]

# Macros: orientation, pins towards the core, halos and channels
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
if {$halo < 20} {
  fail "macro halo setting $halo um is below 20 um"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros placed, 8 expected"
}
proc pin_side {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} { incr low } elseif {[$box yMax] == [$master getHeight]} { incr high }
      }
    }
  }
  set side [expr {$low >= $high ? "bottom" : "top"}]
  if {[$inst getOrient] eq "MX"} {
    set side [expr {$side eq "bottom" ? "top" : "bottom"}]
  }
  return $side
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX}} {
    fail "macro $name has orientation $orient, only R0 and MX are allowed"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  set box [$macro getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set side [pin_side $macro]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {($side eq "bottom" && [$box yMin] < $middle && [$box yMax] < $middle) || ($side eq "top" && [$box yMin] > $middle)} {
    fail "macro $name faces its pins ($side) towards the nearer core edge"
  }
}

# Halo: no row and no cell within the halo of a macro
set reach [expr {round($halo * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      fail "row [$row getName] lies within $halo um of macro [$macro getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  set r [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$r xMin] < [$box xMax] + $reach && [$r xMax] > [$box xMin] - $reach && [$r yMin] < [$box yMax] + $reach && [$r yMax] > [$box yMin] - $reach} {
      fail "cell [$inst getName] lies within $halo um of macro [$macro getName]"
    }
  }
}

# Channels between facing pin edges
set channel 120.0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} {
      continue
    }
    set side [pin_side $first]
    if {$side eq "bottom" && [$b yMax] <= [$a yMin]} {
      set gap [expr {([$a yMin] - [$b yMax]) / double($dbu)}]
    } elseif {$side eq "top" && [$b yMin] >= [$a yMax]} {
      set gap [expr {([$b yMin] - [$a yMax]) / double($dbu)}]
    } else {
      continue
    }
    puts [format "channel %s to %s %.1f um" [$first getName] [$second getName] $gap]
    if {$gap < $channel} {
      fail [format "channel of %.1f um in front of the pins of %s, %s um needed" $gap [$first getName] $channel]
    }
  }
}

# Keep-outs, none over a macro
foreach blockage [$block getBlockages] {
  set r [$blockage getBBox]
  puts [format "keep-out (%.1f %.1f) (%.1f %.1f)%s" [expr {[$r xMin] / double($dbu)}] [expr {[$r yMin] / double($dbu)}] \
    [expr {[$r xMax] / double($dbu)}] [expr {[$r yMax] / double($dbu)}] [expr {[$blockage isSoft] ? " soft" : ""}]]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$r xMin] < [$box xMax] && [$r xMax] > [$box xMin] && [$r yMin] < [$box yMax] && [$r yMax] > [$box yMin]} {
      fail "keep-out overlaps macro [$macro getName]"
    }
  }
}

# Pad sides
proc edge_of {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}
set pad_edges {
  lane_clk north lane0_* north lane1_* north line_trig north
  out_* south
  core_clk west rst_n west
  chip_id* east test_mode east scan_en east
}
set supply_counts {}
set signal_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set edge [edge_of $inst]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> supply]} {
    dict incr supply_counts "$edge [string tolower $supply]"
    continue
  }
  set iterm [$inst findITerm pad]
  set port [[[$iterm getNet] get1stBTerm] getName]
  set expected ""
  foreach {pattern side} $pad_edges {
    if {[string match $pattern $port]} {
      set expected $side
      break
    }
  }
  incr signal_pads
  if {$expected ne $edge} {
    fail "pad of $port is on the $edge edge, $expected expected"
  }
}
if {$signal_pads != 42} {
  fail "$signal_pads signal pads, 42 expected"
}
set supply_plan {
  north {vdd 2 vss 2 iovdd 2 iovss 2} south {vdd 2 vss 2 iovdd 2 iovss 2}
  west {vdd 1 vss 1 iovdd 1 iovss 1} east {vdd 1 vss 1 iovdd 0 iovss 0}
}
dict for {edge plan} $supply_plan {
  dict for {supply count} $plan {
    set found [expr {[dict exists $supply_counts "$edge $supply"] ? [dict get $supply_counts "$edge $supply"] : 0}]
    if {$found != $count} {
      fail "$found $supply pads on the $edge edge, $count expected"
    }
  }
}

# Routing layers: settings, and no signal wire above them
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signal routing ends on [dict get $settings MAX_ROUTING_LAYER], Metal5 expected"
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets have wires above Metal5"
}

# Scan: every flop a scan flop, every clock gate opened by test_mode
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfrbpq* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    lappend scan_flops $inst
  }
}
puts "[llength $scan_flops] scan flops, $plain plain flops"
if {$plain > 0} {
  fail "$plain flops were not replaced by scan flops"
}
proc buffered_from {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root}]
}
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![buffered_from [[$inst findITerm SCE] getNet] $test_mode_net]} {
    fail "clock gate [$inst getName] is not opened by test_mode"
  }
}

# Scan chains: traced from each scan-in pad through buffers to the next scan data pin
proc scan_successors {net test_mode_net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
      lappend found $inst
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend found $inst
    } elseif {[string match sg13g2_mux2_* $master] && $pin eq "A1" && [buffered_from [[$inst findITerm S] getNet] $test_mode_net]} {
      lappend found $inst
    } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output $test_mode_net]
      }
    }
  }
  return $found
}

proc clock_group {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $inverted [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $inverted [$inst getName]]
    }
  }
  return [list $inverted none]
}

proc pad_net {name pin} {
  set pad [[ord::get_db_block] findInst $name]
  if {$pad eq "NULL"} {
    return NULL
  }
  return [[$pad findITerm $pin] getNet]
}

set chain_lengths {}
set chained 0
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set lane [expr {$chain < 4 ? "lane0_data_$chain" : "lane1_data_[expr {$chain - 4}]"}]
  set net [pad_net u_pad_$lane p2c]
  set out_net [pad_net u_pad_out_data_$chain c2p]
  set flops {}
  set previous_group ""
  set pending_latch ""
  set ended 0
  while {$net ne "NULL"} {
    set next [scan_successors $net $test_mode_net]
    if {[llength $next] != 1} {
      fail "scan chain $chain from $lane has [llength $next] scan successors after [llength $flops] flops"
      break
    }
    set inst [lindex $next 0]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      if {[[$inst findITerm X] getNet] ne $out_net} {
        fail "scan chain $chain ends in [$inst getName], which is not the test_mode mux of out_data\[$chain\]"
      }
      set ended 1
      break
    }
    if {$master eq "sg13g2_dllrq_1"} {
      set reset_net [[$inst findITerm RESET_B] getNet]
      set tie [expr {$reset_net eq "NULL" ? "NULL" : [$reset_net getFirstOutput]}]
      if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        fail "lockup latch [$inst getName] has RESET_B not tied high"
      }
      set pending_latch $inst
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set group [clock_group [$inst findITerm CLK]]
    if {$previous_group eq "" && [lindex $group 0] == 0} {
      fail "scan chain $chain starts on the rising-edge flop [$inst getName]"
    }
    # A falling-edge head may pass straight to a rising-edge flop, half a period later
    set head_to_rising [expr {[llength $flops] == 1 && [lindex $previous_group 0] > [lindex $group 0]}]
    if {$previous_group ne "" && $group ne $previous_group && !($pending_latch eq "" && $head_to_rising)} {
      if {$pending_latch eq ""} {
        fail "scan chain $chain passes from clock group {$previous_group} to {$group} at [$inst getName] without a lockup latch"
      } elseif {[lindex $previous_group 0] < [lindex $group 0]} {
        fail "scan chain $chain passes from a rising-edge to a falling-edge flop at [$inst getName]"
      } else {
        set gate_group [clock_group [$pending_latch findITerm GATE_N]]
        set expected [expr {[lindex $previous_group 0] == [lindex $group 0] ? $previous_group : $group}]
        if {$gate_group ne $expected} {
          fail "lockup latch [$pending_latch getName] is clocked from {$gate_group}, {$expected} expected"
        }
      }
    } elseif {$pending_latch ne ""} {
      fail "lockup latch [$pending_latch getName] lies inside one clock group"
    }
    set pending_latch ""
    set previous_group $group
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    fail "scan chain $chain does not reach out_data\[$chain\]"
  } elseif {[llength $flops] > 0 && [string match *u_stage1 [[lindex $flops end] getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  lappend chain_lengths [llength $flops]
  incr chained [llength $flops]
}
puts "scan chains of [join $chain_lengths {, }] flops with $lockups lockup latches"
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {$shortest == 0 || $longest > 1.05 * $shortest} {
  fail "scan chains of $shortest to $longest flops are not balanced within 5%"
}
if {$chained != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $chained}] scan flops are left out of the chains"
}

if {[llength $failures] > 0} {
  error "[llength $failures] floorplan and scan targets missed"
}
puts "floorplan and scan targets met"
