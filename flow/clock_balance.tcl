# Ungated register tree balanced against the gated ones, on the built tree ahead of timing repair

# The tree builder gives the registers that hang straight on core_clk a tree of their own beside
# the coarse gates' clock pins, so these registers see the clock when the gates do, one gate and
# one leaf tree ahead of every gated register. In run 21 they were the earliest clock pins (1.61
# to 1.73 ns against a mean of 3.06 ns in shift at the slow corner) and gave the shift port skew
# of 1.496 ns against 1.2 ns. Here each branch of the clock net that carries only such registers
# gets a string of delay cells in front of it, as many as bring the registers' mean arrival to the
# mean of all other core_clk registers at the slow corner on placement parasitics.
#
# The out_tx launch divider moves by one cell only (balance_generator_shift): out_launch, which it
# generates behind the launch mux, clocks the launch flops and scan_lockup_3, whose func SCD check
# after a 1.4 mm stitch used the whole out_launch-to-core window in run 21 (-1.26 ns at the tree
# stage with the divider moved all the way, trial on run 21's placement), while in shift the
# divider is a port register like the rest (its SCE pin is on scan_en). The forwarded out_clk
# register moves with the others: out_clk clocks only the board, and in shift it is a tester
# output. In func that moves out_clk later against the output lane's data, where run 21 kept
# 4.24 ns of output hold and 1.01 ns of setup. A branch that carries several kinds of sink is
# split further down, and on a net that drives several, the loads of one kind share one string.

# Hook scripts are sourced inside a procedure, so what the procedures here share is global
set ::balance_block [ord::get_db_block]
set balance_master_name sg13g2_dlygate4sd3_1
# How far an on-chip clock generator may move, in ns at the slow corner on placement parasitics
set balance_generator_shift 0.6
set balance_master [[ord::get_db] findMaster $balance_master_name]
if {$balance_master eq "NULL"} {
  utl::error FLW 960 "Clock balance: no master $balance_master_name."
}
# A string that ends on register clock pins ends in a buffer: the delay cell's own output slew is
# slow, and one that drove two register pins (u_core.clock_enable[1]) signed off at 192 ps against
# the 150 ps clock-pin limit in run 27
set balance_end_master_name sg13g2_buf_4
set balance_end_master [[ord::get_db] findMaster $balance_end_master_name]
if {$balance_end_master eq "NULL"} {
  utl::error FLW 968 "Clock balance: no master $balance_end_master_name."
}

proc balance_is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_is_register_clock {iterm} {
  return [dict exists $::balance_register_clock_pins $iterm]
}

# Registers in the fan-in of a generated clock that is defined on a cell pin, through buffers,
# inverters, muxes and other cells up to the first register output. Such a clock times on-chip
# registers, so its divider moves only as far as balance_generator_shift allows.
proc balance_clock_generators {} {
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[string first / [get_full_name $source]] < 0} {
        continue
      }
      set stack [list [[sta::sta_to_db_pin $source] getNet]]
      set seen {}
      while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found [$inst getName]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Kind of the clock sinks behind a load pin: delayable, fixed, mixed or empty. A flip-flop's clock
# pin is delayable unless it generates an on-chip clock; scan lockup latches, gates, muxes, macros
# and everything else are fixed. A
# lockup latch keeps its clock because in func the library's SCD check after it counts from the
# latch's opening edge: with the whole ungated tree delayed, the 1.4 mm stitch from scan_lockup_3
# to its next flop missed setup by 1.435 ns at the tree stage (trial on run 21's placement). In
# shift an early lockup only closes sooner ahead of its launching flop. The tree builder's dummy
# loads (inverters with no output net) carry nothing and count as empty.
proc balance_kind {iterm} {
  set inst [$iterm getInst]
  if {[balance_is_tree_cell $inst]} {
    set out [balance_output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return empty
    }
    set kinds {}
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        set kind [balance_kind $load]
        if {$kind ne "empty"} {
          lappend kinds $kind
        }
      }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} {
      return empty
    }
    if {[llength $kinds] == 1} {
      return [lindex $kinds 0]
    }
    return mixed
  }
  if {[balance_is_register_clock $iterm] && [[$iterm getMTerm] getName] eq "CLK"} {
    if {[dict exists $::balance_generators [$inst getName]]} {
      return generator
    }
    return delayable
  }
  return fixed
}

# Groups of load pins in front of which a string goes: on each net, the loads behind which every
# sink is delayable form one group, and a load with both kinds behind it is split further down
proc balance_points {net} {
  set points {}
  set groups {delayable {} generator {}}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set kind [balance_kind $load]
    if {$kind in {delayable generator}} {
      dict lappend groups $kind $load
    } elseif {$kind eq "mixed"} {
      lappend points {*}[balance_points [[balance_output [$load getInst]] getNet]]
    }
  }
  dict for {kind loads} $groups {
    if {[llength $loads] > 0} {
      lappend points [list $kind $loads]
    }
  }
  return $points
}

# Register clock pins behind a load pin
proc balance_sinks {iterm} {
  set inst [$iterm getInst]
  if {![balance_is_tree_cell $inst]} {
    return [list $iterm]
  }
  set out [balance_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [[$out getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks {*}[balance_sinks $load]
    }
  }
  return $sinks
}

proc balance_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

set ::balance_register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(CLOCK_GATE_CELL)} {
    dict set ::balance_register_clock_pins [sta::sta_to_db_pin $pin] [get_full_name $pin]
  }
}

set ::balance_generators {}
foreach name [balance_clock_generators] {
  dict set ::balance_generators $name 1
}
utl::info FLW 961 "Clock balance: on-chip clock generators: [join [dict keys $::balance_generators] {, }]."

set root_net [[[$::balance_block findInst u_pad_core_clk] findITerm p2c] getNet]
set points [balance_points $root_net]
set ::delayable_names {}
foreach entry $points {
  lassign $entry kind group
  if {$kind ne "delayable"} {
    continue
  }
  foreach point $group {
    foreach iterm [balance_sinks $point] {
      dict set ::delayable_names [dict get $::balance_register_clock_pins $iterm] 1
    }
  }
}
if {[llength $points] == 0 || [dict size $::delayable_names] == 0} {
  utl::error FLW 962 "Clock balance: no ungated register branch found on [$root_net getName]."
}

# Late arrival at the slow corner of every core_clk register clock pin, by name
proc balance_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name [dict values $::balance_register_clock_pins] {
    set pin [get_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[lsearch -exact $clocks core_clk] >= 0} {
      dict set arrivals $name \
        [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  return $arrivals
}

proc balance_report {label arrivals} {
  set delayed {}
  set others {}
  dict for {name arrival} $arrivals {
    if {[dict exists $::delayable_names $name]} {
      lappend delayed $arrival
    } else {
      lappend others $arrival
    }
  }
  set delayed [lsort -real $delayed]
  set others [lsort -real $others]
  utl::info FLW 963 [format "Clock balance %s: %d ungated registers %.3f to %.3f ns (mean %.3f),\
    %d other core_clk registers %.3f to %.3f ns (mean %.3f), slow corner" $label \
    [llength $delayed] [lindex $delayed 0] [lindex $delayed end] [balance_mean $delayed] \
    [llength $others] [lindex $others 0] [lindex $others end] [balance_mean $others]]
  return [balance_mean $others]
}

proc balance_group_mean {arrivals sinks} {
  set values {}
  foreach name $sinks {
    lappend values [dict get $arrivals $name]
  }
  return [balance_mean $values]
}

set arrivals [balance_arrivals]
set target [balance_report before $arrivals]
utl::info FLW 964 "Clock balance: [llength $points] branches take a string of $balance_master_name."

# Each branch keeps its own string, one stage at a time, while another stage brings its registers'
# mean arrival closer to the target: the cell's delay depends on what it drives, a tree buffer or
# a few register pins
set groups {}
foreach entry $points {
  lassign $entry kind group
  set sinks {}
  foreach point $group {
    foreach iterm [balance_sinks $point] {
      lappend sinks [dict get $::balance_register_clock_pins $iterm]
    }
  }
  set mean [balance_group_mean $arrivals $sinks]
  set group_target $target
  if {$kind eq "generator"} {
    set group_target [expr {min($target, $mean + $balance_generator_shift)}]
    utl::info FLW 967 [format "Clock balance: clock generators at %.3f ns, moved toward %.3f ns." \
      $mean $group_target]
  }
  if {$mean < $group_target} {
    lappend groups [list $group $sinks $mean $group_target]
  }
}
set stages 0
set cells 0
set stage_limit 8
while {$stages < $stage_limit && [llength $groups] > 0} {
  set placed {}
  foreach entry $groups {
    lassign $entry group sinks mean group_target
    set net [[lindex $group 0] getNet]
    set box [[[lindex $group 0] getInst] getBBox]
    set name "clock_balance_$cells"
    set master $balance_master
    if {$stages == 0} {
      foreach load $group {
        if {![balance_is_tree_cell [$load getInst]]} {
          set master $balance_end_master
        }
      }
    }
    set inst [odb::dbInst_create $::balance_block $master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set new_net [odb::dbNet_create $::balance_block "${name}_net"]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    foreach load $group {
      $load disconnect
      $load connect $new_net
    }
    lappend placed [list [list [$inst findITerm A]] $sinks $mean $group_target]
    incr cells
  }
  incr stages
  set arrivals [balance_arrivals]
  set groups {}
  foreach entry $placed {
    lassign $entry group sinks previous group_target
    set mean [balance_group_mean $arrivals $sinks]
    set step [expr {$mean - $previous}]
    if {$mean + $step / 2 < $group_target} {
      lappend groups [list $group $sinks $mean $group_target]
    }
  }
  utl::info FLW 965 "Clock balance: stage $stages placed [llength $placed] cells, [llength $groups] branches take another."
}
global_connect
balance_report after $arrivals
utl::info FLW 966 "Clock balance: $cells cells of $balance_master_name or, at register pins,\
  $balance_end_master_name."
