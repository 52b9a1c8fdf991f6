# Scan chain stitching by location, after global placement

# Clock root and polarity of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Fanout tree of buffers, eight loads at most on each net
# The resizer leaves nets alone that case analysis holds constant, such as scan_en and
# test_mode in the functional constraints, so their trees are built here.
proc buffer_tree {net} {
  set block [ord::get_db_block]
  set column_width [expr {60 * [$block getDbUnitsPerMicron]}]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set column [expr {$x / $column_width}]
        lappend loads [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      return
    }
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set name "[$net getName]_tree_${level}_[expr {$first / 8}]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      set x_sum 0
      set y_sum 0
      set group [lrange $loads $first [expr {$first + 7}]]
      foreach entry $group {
        set iterm [lindex $entry 2]
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    incr level
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Flops by clock group
# Inverted groups come first, so that a chain only ever passes from a falling-edge flop to a
# rising-edge one and keeps every bit. The core group stands between the lane and launch groups
# of each polarity, because the functional constraints relate lane_clk to core_clk only, and the
# scan data pins are timed in every mode.
set groups {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [clock_root [$inst findITerm CLK]] root inverted
    set rank 1
    if {[string match *u_lane_clk_mux* $root]} {
      set rank 0
    } elseif {[string match *u_out_launch_mux* $root]} {
      set rank 2
    }
    set key [expr {$inverted ? [list 0 $rank $root] : [list 1 [expr {2 - $rank}] $root]}]
    dict lappend groups $key $inst
  }
}

# Order within a group in columns of 60 um, up and down in turn
set order {}
set column_width [expr {60 * $dbu}]
foreach key [lsort [dict keys $groups]] {
  set keyed {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list $key [lindex $entry 2]]
  }
}

# Chain heads
# Each chain starts on a falling-edge lane flop, the one nearest its scan input pad. In shift the
# tester's 0 ns hold budget then meets a falling edge half a period away, and in func and bist the
# pad reaches SCD within lane_clk. A core flop at the head missed shift hold by 3 ns, and the
# delay cells that cured it broke the one-period lane-to-core bound on its SCD pin in func (run 19).
set head_key [lindex [lsort [dict keys $groups]] 0]
if {[lrange $head_key 0 1] ne {0 0}} {
  utl::error FLW 912 "No falling-edge lane flops to head the scan chains."
}
set candidates [dict get $groups $head_key]
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [expr {$chain < 4 ? "u_pad_lane0_data_$chain" : "u_pad_lane1_data_[expr {$chain - 4}]"}]
  lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] found pad_x pad_y
  set nearest ""
  foreach inst $candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$inst ni $heads && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 913 "Too few falling-edge lane flops to head $chain_count scan chains."
  }
  lappend heads $nearest
}
set rest {}
foreach entry $order {
  if {[lindex $entry 1] ni $heads} {
    lappend rest $entry
  }
}
set order $rest

# Balanced chains behind their heads, none ending on a synchronizer's first stage
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [concat [list [list $head_key [lindex $heads $chain]]] [lrange $order $first $last]]
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *u_stage1 [[lindex $members $index 1] getName]]} {
      break
    }
  }
  set tail [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $tail
  lappend chains $members
}

# Stitching, with a lockup latch at every change of clock group
# The latch follows the launching flop's clock between groups of one polarity, and the capturing
# flop's clock from a falling-edge group to a rising-edge one.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set listing [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [expr {$chain < 4 ? "u_pad_lane0_data_$chain" : "u_pad_lane1_data_[expr {$chain - 4}]"}]
  set previous_net [[[$block findInst $pad] findITerm p2c] getNet]
  set previous_key ""
  set previous_inst ""
  foreach member [lindex $chains $chain] {
    lassign $member key inst
    # A head's falling edge launches half a period before the next rising edge, so that step needs
    # no latch, and a latch on the core clock there would catch lane data in func (a crossing)
    set after_head [expr {$previous_inst eq [lindex $heads $chain] && [lindex $previous_key 0] == 0
                          && [lindex $key 0] == 1}]
    if {$previous_key ne "" && $key ne $previous_key && !$after_head} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      set gate_source [expr {[lindex $previous_key 0] == [lindex $key 0] ? $previous_inst : $inst}]
      [$latch findITerm GATE_N] connect [[$gate_source findITerm CLK] getNet]
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net [output_net $latch Q]
      puts $listing "$chain [$latch getName] lockup"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_key $key
    set previous_inst $inst
    puts $listing "$chain [$inst getName]"
  }

  # Scan out through a test-mode mux in front of the output pad
  set pad_pin [[$block findInst u_pad_out_data_$chain] findITerm c2p]
  set lane_net [$pad_pin getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  set pad_net [odb::dbNet_create $block scan_out_pad_$chain]
  $pad_pin disconnect
  $pad_pin connect $pad_net
  [$mux findITerm X] connect $pad_net
  [$mux findITerm A0] connect $lane_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode_net
  lassign [[[$lane_net getFirstOutput] getInst] getLocation] x y
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  utl::info FLW 910 "Scan chain $chain has [llength [lindex $chains $chain]] flops."
}
close $listing

# Scan enable and test mode trees
foreach pad {u_pad_scan_en u_pad_test_mode} {
  buffer_tree [[[$block findInst $pad] findITerm p2c] getNet]
}
global_connect
utl::info FLW 911 "Stitched [expr {$total + $chain_count}] scan flops into $chain_count chains with $lockups lockup latches."
