# Window ECO on release 1.2's routed database: netlist edit, placement, clocks and scan chains
#
# The edit list comes from eco/window_cone.py. Every cell of the start stays where it is: the new
# cells are placed around the locked ones, and the timing ECO that follows (flow/eco.tcl) sizes,
# buffers and routes the chip again as it did for 1.2.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_start.odb 5_start.sdc
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $stream]]
close $stream

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $name."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: no net $name."
  }
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "ECO: no pin $pin on [$inst getName]."
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 983 "ECO: net [$net getName] has no driver."
  }
  return [[$driver getInst] getLocation]
}

# Cells on a clock net stay with the tree
proc inst_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The candidate whose location is nearest, from a list of {item location}
proc nearest {location candidates} {
  set best ""
  foreach candidate $candidates {
    set gap [distance $location [lindex $candidate 1]]
    if {$best eq "" || $gap < $best_gap} {
      set best [lindex $candidate 0]
      set best_gap $gap
    }
  }
  return $best
}

# The nearest candidate net with fewer than eight sinks, the fanout limit, from a list of
# {net location}. The repair leaves clock nets alone, so a new clock load must find room on its own.
proc nearest_open {location candidates} {
  set open {}
  foreach candidate $candidates {
    set sinks 0
    foreach iterm [[lindex $candidate 0] getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks < 8} {
      lappend open $candidate
    }
  }
  if {[llength $open] == 0} {
    utl::error FLW 983 "ECO: no clock net among [llength $candidates] candidates has room for another sink."
  }
  return [nearest $location $open]
}

remove_fillers

# Cells of the start, locked while the new ones are placed
set start_status {}
set start_master {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_count [dict size $start_status]

# Each net's pins in the start, to find the wires that the edit and the repair leave stale
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# The window's region: the box of its registers, 20 um wider on each side. The removed cells span
# most of the core (some of their cones reach the clock root and the configuration registers).
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_coinc_window.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {20 * $dbu}]
set window_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
utl::info FLW 997 "ECO: the window's registers span [lmap v $window_box {expr {$v / $dbu}}] um."

# Removed cells and their nets
foreach name [dict get $edits delete] {
  odb::dbInst_destroy [find_inst $name]
}
set nets_removed 0
foreach name [dict get $edits delete_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Antenna diodes left on nets without a driver
set diodes_removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      odb::dbInst_destroy $inst
      incr diodes_removed
    }
  }
}

# The global router names a new diode ANTENNA_ after the count of those it finds, and crashed
# (in dbInst::getBBox) when that name was taken because a removed diode had left a gap, so the
# highest-numbered ones move into the gaps
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    dict set numbers $number $inst
  }
}
set count [dict size $numbers]
set high [lsort -integer -decreasing [dict keys $numbers]]
set renamed 0
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $numbers $number]} {
    set top [lindex $high 0]
    set high [lrange $high 1 end]
    [dict get $numbers $top] rename ANTENNA_$number
    dict unset numbers $top
    dict set numbers $number 1
    incr renamed
  }
}
utl::info FLW 995 "ECO: $renamed global-route diodes renamed into the gaps of their numbering."

# New nets and cells
foreach name [dict get $edits nets] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 984 "ECO: net $name exists already."
  }
  odb::dbNet_create $block $name
}
proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "ECO: no cell $master_name."
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 986 "ECO: instance $name exists already."
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}
foreach cell [dict get $edits cells] {
  new_cell {*}$cell
}
foreach gate [dict get $edits gates] {
  new_cell [dict get $gate name] [dict get $gate master]
}
foreach flop [dict get $edits flops] {
  new_cell [dict get $flop name] [dict get $flop master]
}
foreach connection [dict get $edits connect] {
  lassign $connection inst pin net
  hook [find_inst $inst] $pin [find_net $net]
}
foreach connection [dict get $edits reconnect] {
  lassign $connection inst pin net
  hook [find_inst $inst] $pin [find_net $net]
}
foreach gate [dict get $edits gates] {
  hook [find_inst [dict get $gate name]] GCLK [find_net [dict get $gate GCLK]]
}

# Nets of the start left with no load or no driver
set orphans 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr orphans
  }
}
utl::info FLW 987 "ECO: [llength [dict get $edits delete]] cells and $nets_removed nets removed,\
  $diodes_removed antenna diodes, $orphans empty nets; [llength [dict get $edits cells]] logic cells,\
  [llength [dict get $edits gates]] clock gates and [llength [dict get $edits flops]] registers added."

# Synthesis's own buffers among the new cells go, as the flow's floorplan stage takes them out of
# the whole netlist: chains of up to five sg13g2_buf_1 fed the window loop in attempts 1 and 2,
# each driving up to 0.19 pF. The repair below builds the fanout trees again for the placed loads.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [string match eco_w_* [$inst getName]]
      && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
remove_buffers [get_cells $synthesis_buffers]
# A removed buffer can leave its driver's net of the start without pins but with its wires,
# which the extraction then writes with an empty connection list (a SPEF syntax error)
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
utl::info FLW 999 "ECO: [llength $synthesis_buffers] synthesis buffers among the new cells taken out, $emptied nets left empty removed."

# Placement of the new cells
# Global placement moves the new cells and the start's logic cells inside the window's region,
# with every other cell locked, and the legalizer then finds each a free
# site. With only the new cells free, they filled the gaps between locked cells over some 600 um,
# and the trial's routed window loop missed setup by 1.91 ns on nets of up to 0.19 pF driven by
# unsized cells. Registers, clock gates and clock buffers stay where they are, on their leaves.
# Seeded at the mean of their placed neighbors alone and legalized from there, the new cells
# formed one dense patch; with the incremental option the placer diverged (GPL-0305). The density
# target of 0.70 lets the region take the new cells.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
  }
}
lassign $window_box x_low y_low x_high y_high
set freed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED" || [$master getType] ne "CORE" || [$master isSequential]
      || [string match sg13g2_slgcp* [$master getName]] || [string match clk* $name]
      || [string match sg13g2_antenna* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high
      && [llength [$inst getITerms]] > 0 && ![inst_on_clock $inst]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 996 "ECO: $freed logic cells of the start inside the window's region are placed again."
global_placement -skip_io -density 0.70 -pad_left 0 -pad_right 0
detailed_placement
report_design_area

# Clocks of the new cells
# A new clock gate hangs on the nearest leaf with room among the leaves of the gates on its clock, and
# drives its registers through a root buffer and leaves of the masters that its nearest such gate
# uses, so that its registers see about the same insertion delay as the other entries.
proc gate_tree {gate} {
  set root ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  set leaves {}
  if {$root ne ""} {
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $root && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return [list $root $leaves]
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

foreach flop [dict get $edits flops] {
  if {[dict exists [dict get $flop CLK] gate]} {
    set gate [find_inst [dict get [dict get $flop CLK] gate]]
    hook [find_inst [dict get $flop name]] CLK [[$gate findITerm GCLK] getNet]
  }
}

set clock_buffers 0
foreach gate_record [dict get $edits gates] {
  set name [dict get $gate_record name]
  set gate [find_inst $name]
  set location [$gate getLocation]
  set twins {}
  foreach twin_name [dict get $gate_record twins] {
    lappend twins [list [find_inst $twin_name] [[find_inst $twin_name] getLocation]]
  }
  set twin [nearest $location $twins]
  set twin_clocks {}
  foreach candidate $twins {
    lappend twin_clocks [list [[[lindex $candidate 0] findITerm CLK] getNet] [lindex $candidate 1]]
  }
  hook $gate CLK [nearest_open $location $twin_clocks]
  hook $gate SCE [[$twin findITerm SCE] getNet]
  lassign [gate_tree $twin] twin_root twin_leaves

  set gclk [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend registers [$iterm getInst]
    }
  }
  if {$twin_root eq ""} {
    continue
  }
  set root [new_cell ${name}_root [[$twin_root getMaster] getName]]
  set root_net [odb::dbNet_create $block ${name}_root_net]
  hook $root A $gclk
  hook $root X $root_net
  incr clock_buffers
  # At most eight registers per leaf and eight leaves per root, the fanout limit. Capped at the
  # twin's two leaves, 25 registers left leaves at 13 sinks (sign-off's electrical check, run 31).
  set leaf_count [expr {([llength $registers] + 7) / 8}]
  if {$leaf_count > 8} {
    utl::error FLW 984 "ECO: clock gate $name gates [llength $registers] registers, more than one root and eight leaves can drive."
  }
  if {$leaf_count == 0} {
    foreach register $registers {
      hook $register CLK $root_net
    }
    $root setLocation {*}$location
    $root setPlacementStatus PLACED
    continue
  }
  set leaf_master [[[lindex $twin_leaves 0] getMaster] getName]
  set registers [lsort -command by_x $registers]
  set x_sum 0
  set y_sum 0
  for {set leaf_index 0} {$leaf_index < $leaf_count} {incr leaf_index} {
    set group [lrange $registers [expr {$leaf_index * [llength $registers] / $leaf_count}] \
                 [expr {($leaf_index + 1) * [llength $registers] / $leaf_count - 1}]]
    set leaf [new_cell ${name}_leaf_$leaf_index $leaf_master]
    set leaf_net [odb::dbNet_create $block ${name}_leaf_net_$leaf_index]
    hook $leaf A $root_net
    hook $leaf X $leaf_net
    set leaf_x 0
    set leaf_y 0
    foreach register $group {
      hook $register CLK $leaf_net
      lassign [$register getLocation] x y
      incr leaf_x $x
      incr leaf_y $y
    }
    set leaf_x [expr {$leaf_x / [llength $group]}]
    set leaf_y [expr {$leaf_y / [llength $group]}]
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    incr x_sum $leaf_x
    incr y_sum $leaf_y
    incr clock_buffers
  }
  $root setLocation [expr {$x_sum / $leaf_count}] [expr {$y_sum / $leaf_count}]
  $root setPlacementStatus PLACED
}

# Registers on the clock of other entries take the nearest leaf with room of those entries
# (run 31's sign-off found five leaves of 1.2 at 9 to 12 sinks, limit 8); scan enable and
# reset come from the nearest register of the start that shares them.
set window_registers {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_coinc_window.* [$inst getName]] && [dict exists $start_status [$inst getName]]
      && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend window_registers [list $inst [$inst getLocation]]
  }
}
set ties 0
set tie_master [$db findMaster sg13g2_tiehi]
foreach flop [dict get $edits flops] {
  set inst [find_inst [dict get $flop name]]
  set location [$inst getLocation]
  set clock [dict get $flop CLK]
  if {[dict exists $clock leaves]} {
    set leaves {}
    foreach name [dict get $clock leaves] {
      set net [find_net $name]
      lappend leaves [list $net [driver_location $net]]
    }
    hook $inst CLK [nearest_open $location $leaves]
  }
  set reset [dict get $flop RESET_B]
  if {[dict exists $reset tie]} {
    set tie [new_cell eco_w_tie_$ties [dict get $reset tie]]
    set tie_net [odb::dbNet_create $block eco_w_tie_net_$ties]
    hook $tie [expr {[dict get $reset tie] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}] $tie_net
    hook $inst RESET_B $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    incr ties
  } else {
    set twins {}
    foreach name [dict get $reset twins] {
      lappend twins [list [find_inst $name] [[find_inst $name] getLocation]]
    }
    hook $inst RESET_B [[[nearest $location $twins] findITerm RESET_B] getNet]
  }
  hook $inst SCE [[[nearest $location $window_registers] findITerm SCE] getNet]
}
utl::info FLW 988 "ECO: $clock_buffers clock buffers and $ties tie cells added."

# Scan chains
# The new registers join the chains in equal shares. Each share is spliced in behind the
# register of its chain nearest to the share's centre whose clock and the next one's come from the
# same source at the same polarity as a window register's, in the order of a nearest-neighbor walk,
# so that no lockup latch is needed.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] $inverted]
    }
  }
  return [list none $inverted]
}

set chains {}
set stream [open $::env(ECO_SCAN_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\d+) (\S+)( lockup)?$} $line -> chain name lockup]} {
    dict lappend chains $chain [list $name [expr {$lockup ne ""}]]
  } elseif {$line ne ""} {
    utl::error FLW 993 "ECO: unread scan chain line: $line"
  }
}
close $stream
set chain_count [dict size $chains]
set new_flops {}
foreach flop [dict get $edits flops] {
  lappend new_flops [find_inst [dict get $flop name]]
}
set window_source [clock_source [lindex $new_flops 0]]
set new_flops [lsort -command by_x $new_flops]
proc listed {chain member} {
  lassign $member name lockup
  return "$chain $name[expr {$lockup ? " lockup" : ""}]"
}
set listing [open $::env(ECO_SCAN_CHAINS_OUT) w]
set chain_index 0
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set share [lrange $new_flops [expr {$chain_index * [llength $new_flops] / $chain_count}] \
               [expr {($chain_index + 1) * [llength $new_flops] / $chain_count - 1}]]
  incr chain_index
  set x_sum 0
  set y_sum 0
  foreach inst $share {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre [list [expr {$x_sum / [llength $share]}] [expr {$y_sum / [llength $share]}]]
  set candidates {}
  for {set index 1} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] name lockup
    lassign [lindex $members [expr {$index + 1}]] next_name next_lockup
    if {$lockup || $next_lockup} {
      continue
    }
    set inst [find_inst $name]
    set next [find_inst $next_name]
    if {[clock_source $inst] eq $window_source && [clock_source $next] eq $window_source} {
      lappend candidates [list $index [$inst getLocation]]
    }
  }
  # A chain with no such register takes its share at its end, behind a lockup latch that follows
  # the last register's clock, as the stitching puts one at every change of clock group
  set lockup ""
  if {[llength $candidates] == 0} {
    set splice [expr {[llength $members] - 1}]
    set previous [find_inst [lindex $members $splice 0]]
    set following_pin [[find_inst scan_out_mux_$chain] findITerm A1]
    set lockup [new_cell scan_lockup_eco_$chain sg13g2_dllrq_1]
    set tie [new_cell scan_lockup_eco_tie_$chain sg13g2_tiehi]
    set tie_net [odb::dbNet_create $block scan_lockup_eco_high_$chain]
    hook $tie L_HI $tie_net
    hook $lockup RESET_B $tie_net
    hook $lockup D [$following_pin getNet]
    hook $lockup GATE_N [[$previous findITerm CLK] getNet]
    hook $lockup Q [odb::dbNet_create $block scan_lockup_eco_q_$chain]
    foreach cell [list $lockup $tie] {
      $cell setLocation {*}[$previous getLocation]
      $cell setPlacementStatus PLACED
    }
    set scan_net [[$lockup findITerm Q] getNet]
  } else {
    set splice [nearest $centre $candidates]
    set previous [find_inst [lindex $members $splice 0]]
    set following_pin [[find_inst [lindex $members [expr {$splice + 1}] 0]] findITerm SCD]
    set scan_net [$following_pin getNet]
  }
  set order {}
  set location [$previous getLocation]
  set left $share
  while {[llength $left] > 0} {
    set candidates {}
    foreach inst $left {
      lappend candidates [list $inst [$inst getLocation]]
    }
    set inst [nearest $location $candidates]
    lappend order $inst
    set location [$inst getLocation]
    set left [lsearch -all -inline -not -exact $left $inst]
  }
  foreach inst $order {
    hook $inst SCD $scan_net
    set scan_net [[$inst findITerm Q] getNet]
  }
  $following_pin disconnect
  $following_pin connect $scan_net
  foreach member [lrange $members 0 $splice] {
    puts $listing [listed $chain $member]
  }
  if {$lockup ne ""} {
    puts $listing "$chain [$lockup getName] lockup"
  }
  foreach inst $order {
    puts $listing "$chain [$inst getName]"
  }
  foreach member [lrange $members [expr {$splice + 1}] end] {
    puts $listing [listed $chain $member]
  }
  set behind [expr {$lockup ne "" ? "[$lockup getName] at its end" : [$previous getName]}]
  utl::info FLW 990 "ECO: chain $chain takes [llength $order] registers behind $behind."
}
close $listing

# Sizing and buffering of the new logic
# The new cells come straight from synthesis, unsized and unbuffered, so they get the flow's
# placement-stage repair. The cells of the start stay locked unless the repair resized them; the
# legalizer then moves only new and resized cells.
#
# The repair works on placement parasitics with the wires' capacitance doubled, and keeps 0.3 ns.
# On attempt 2's routed window the extracted capacitance of the loop's long nets (300 to 400 um)
# was 2.1 to 2.3 times the placement estimate (0.120 against 0.053 pF, 0.160 against 0.076 pF),
# while 74 shorter nets read 1.12 times, so the repair met on the estimate a loop that missed by
# 1.92 ns on the extraction. The flow's timing ECO that follows sees the new nets unwired (wire-load
# estimates only) and routes again without a setup repair; its routed round resizes.
set ::clock_tree_built 1
source $::env(CORDOBA_FLOW_SDC)
set_propagated_clock [all_clocks]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $stream]
close $stream
foreach line [split $rc_text \n] {
  if {[regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind capacitance]} {
    eval [string map [list $capacitance [expr {2.0 * $capacitance}]] $line]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
report_worst_slack -max -digits 3

# Series runs of the repair's own buffers
# In attempt 3 the repair above left twelve runs of 3 to 32 sg13g2_buf_1 in series (rebuffer*),
# each buffer driving only the next and a whole run within about 30 um, a known weakness of the
# resizer's rebuffering. The 32-buffer run (3.5 ns, between two adjacent cells of the
# configuration block's error counter increment) was the whole of the one setup miss left after
# the routed round, u_cfg_errors.count[1] at -0.24 ns slow. A run of three or more of the
# repair's buffers, each the only load of the one before and on average less than 20 um from it,
# is a delay line and not a set of repeaters, and it goes whole (its last buffer stays if it
# drives several loads). With pairs taken out as well, the first run of this step read 0.36 ns
# less estimated worst slack; some pairs span 100 to 800 um.
proc single_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}
proc signal_net {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == ($io eq "out")} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set next {}
foreach inst [$block getInsts] {
  if {[dict exists $start_master [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set load [single_load [signal_net $inst out]]
  if {$load ne "NULL" && ![dict exists $start_master [$load getName]]
      && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
    dict set next [$inst getName] [$load getName]
  }
}
set followers [dict values $next]
set series {}
set runs 0
dict for {head following} $next {
  if {$head in $followers} {
    continue
  }
  set run [list $head]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
  }
  set steps 0.0
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    lassign [[$block findInst $from] getLocation] x0 y0
    lassign [[$block findInst $to] getLocation] x1 y1
    set steps [expr {$steps + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set step [expr {$steps / ([llength $run] - 1) / [$block getDbUnitsPerMicron]}]
  if {[llength $run] < 3 || $step >= 20.0} {
    continue
  }
  incr runs
  if {[single_load [signal_net [$block findInst [lindex $run end]] out]] eq "NULL"} {
    set run [lrange $run 0 end-1]
  }
  foreach name $run {
    dict set series $name 1
  }
}
# Each goes by hand: its output net's loads join its input net, and the buffer and its output net
# are destroyed. Given a list of 161 buffers, remove_buffers took out 2,089 (worst slack -17.7 ns,
# in the first run of this step); above, it reports as many as it is given (FLW-0999).
foreach name [dict keys $series] {
  set inst [$block findInst $name]
  set in_net [signal_net $inst in]
  set out_net [signal_net $inst out]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  } else {
    utl::error FLW 985 "ECO: net [$out_net getName] keeps pins after its buffer $name was taken out."
  }
}
utl::info FLW 986 "ECO: $runs series runs of the repair's buffers, [dict size $series] buffers, taken out."
estimate_parasitics -placement
report_worst_slack -max -digits 3
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $start_master [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 994 "ECO: cells of the start resized by the repair: $resized."
check_placement

utl::info FLW 991 "ECO: [llength $new_insts] new cells placed; $start_count cells in the start."

# Nets that the edit or the repair left without pins but with wires, which the extraction would
# write with an empty connection list (a SPEF syntax error, STA-1670)
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
utl::info FLW 993 "ECO: $emptied nets without pins removed."

# A wire whose net has other pins than in the start, or a pin on a moved or resized cell, no
# longer starts from its pins, and the extraction wrote such a net with an empty connection list
# (STA-1670 in the timing ECO); those wires go, and the timing ECO sees their nets unwired like
# the new ones.
set stale 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $start_place $name] || [dict get $start_place $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr stale
  }
}
utl::info FLW 992 "ECO: $stale stale wires taken up."

orfs_write_db $::env(RESULTS_DIR)/5_9_window_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_start.sdc $::env(RESULTS_DIR)/5_route.sdc
