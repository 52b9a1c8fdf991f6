# Ungated register tree balanced against the gated ones, on the built tree ahead of timing repair

# The tree builder gives the registers that hang straight on core_clk a tree of their own beside
# the coarse gates' clock pins, so these registers see the clock when the gates do, one gate and
# one leaf tree ahead of every gated register. In run 21 they were the earliest clock pins (1.61
# to 1.73 ns against a mean of 3.06 ns in shift at the slow corner) and gave the shift port skew
# of 1.496 ns against 1.2 ns. Here each branch of the clock net that carries only such registers
# gets a string of delay cells in front of it, as many as bring the registers' mean arrival to the
# mean of all other core_clk registers at the slow corner on placement parasitics.
#
# Registers that generate a clock (the out_tx launch divider, the forwarded out_clk register)
# keep their clock: their latency is that of the generated clocks, which the output budgets and
# the launch window follow. A branch that carries both kinds is split further down, and on a net
# that drives both, the delayable loads share one string.
#
# Trial on run 21's placement (CTS stage alone, 4 threads): 16 branches, 31 cells; the ungated
# registers went from 2.18-2.32 ns to 3.29-4.04 ns against the others' mean of 3.75 ns (slow
# corner, placement parasitics); worst setup after the tree's repair -0.022 ns (run 21: -0.032),
# 581 hold buffers (run 21: 500).

# Hook scripts are sourced inside a procedure, so what the procedures here share is global
set ::balance_block [ord::get_db_block]
set balance_master_name sg13g2_dlygate4sd3_1
set balance_master [[ord::get_db] findMaster $balance_master_name]
if {$balance_master eq "NULL"} {
  utl::error FLW 960 "Clock balance: no master $balance_master_name."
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

# Registers in the fan-in of a generated clock's source, through buffers, inverters, muxes and
# pads, up to the first register output
proc balance_clock_generators {} {
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set stack {}
      set source_name [get_full_name $source]
      if {[string first / $source_name] < 0} {
        lappend stack [[$::balance_block findBTerm $source_name] getNet]
      } else {
        lappend stack [[sta::sta_to_db_pin $source] getNet]
      }
      set seen {}
      while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        # A port's net has the pad's bidirectional pin and no output: the walk goes on at the pad
        set driver [$net getFirstOutput]
        set inst NULL
        if {$driver ne "NULL"} {
          set inst [$driver getInst]
        } else {
          foreach iterm [$net getITerms] {
            if {[string match *IOPad* [[[$iterm getInst] getMaster] getName]]} {
              set inst [$iterm getInst]
            }
          }
        }
        if {$inst eq "NULL"} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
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

# Kind of the clock sinks behind a load pin: delayable, fixed or mixed. A register clock pin is
# delayable unless it generates a clock; gates, muxes, macros and everything else are fixed.
proc balance_kind {iterm} {
  set inst [$iterm getInst]
  if {[balance_is_tree_cell $inst]} {
    set out [balance_output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return fixed
    }
    set kinds {}
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds [balance_kind $load]
      }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1} {
      return [lindex $kinds 0]
    }
    return mixed
  }
  if {[balance_is_register_clock $iterm] && ![dict exists $::balance_generators [$inst getName]]} {
    return delayable
  }
  return fixed
}

# Groups of load pins in front of which a string goes: on each net, the loads behind which every
# sink is delayable form one group, and a load with both kinds behind it is split further down
proc balance_points {net} {
  set points {}
  set group {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set kind [balance_kind $load]
    if {$kind eq "delayable"} {
      lappend group $load
    } elseif {$kind eq "mixed"} {
      lappend points {*}[balance_points [[balance_output [$load getInst]] getNet]]
    }
  }
  if {[llength $group] > 0} {
    lappend points $group
  }
  return $points
}

# Register clock pins behind a load pin
proc balance_sinks {iterm} {
  set inst [$iterm getInst]
  if {![balance_is_tree_cell $inst]} {
    return [list $iterm]
  }
  set sinks {}
  foreach load [[[balance_output $inst] getNet] getITerms] {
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
utl::info FLW 961 "Clock balance: clock generators kept as built: [join [dict keys $::balance_generators] {, }]."

set root_net [[[$::balance_block findInst u_pad_core_clk] findITerm p2c] getNet]
set points [balance_points $root_net]
set ::delayable_names {}
foreach group $points {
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
foreach group $points {
  set sinks {}
  foreach point $group {
    foreach iterm [balance_sinks $point] {
      lappend sinks [dict get $::balance_register_clock_pins $iterm]
    }
  }
  set mean [balance_group_mean $arrivals $sinks]
  if {$mean < $target} {
    lappend groups [list $group $sinks $mean]
  }
}
set stages 0
set cells 0
set stage_limit 8
while {$stages < $stage_limit && [llength $groups] > 0} {
  set placed {}
  foreach entry $groups {
    lassign $entry group sinks mean
    set net [[lindex $group 0] getNet]
    set box [[[lindex $group 0] getInst] getBBox]
    set name "clock_balance_$cells"
    set inst [odb::dbInst_create $::balance_block $balance_master $name]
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
    lappend placed [list [list [$inst findITerm A]] $sinks $mean]
    incr cells
  }
  incr stages
  set arrivals [balance_arrivals]
  set groups {}
  foreach entry $placed {
    lassign $entry group sinks previous
    set mean [balance_group_mean $arrivals $sinks]
    set step [expr {$mean - $previous}]
    if {$mean + $step / 2 < $target} {
      lappend groups [list $group $sinks $mean]
    }
  }
  utl::info FLW 965 "Clock balance: stage $stages placed [llength $placed] cells, [llength $groups] branches take another."
}
global_connect
balance_report after $arrivals
utl::info FLW 966 "Clock balance: $cells cells of $balance_master_name."
