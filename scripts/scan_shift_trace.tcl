# Scan chain trace against the listing, and the simulation netlist, for scan_shift.sh

proc fail {message} {
  puts "FAIL scan_shift: $message"
  exit 1
}

foreach variable {SCAN_DB SCAN_CHAINS SCAN_NETLIST_OUT} {
  if {![info exists ::env($variable)]} {
    fail "$variable not set"
  }
}
if {[catch {read_db $::env(SCAN_DB)} message]} {
  fail "cannot read $::env(SCAN_DB): $message"
}
set block [ord::get_db_block]

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        || [string match ENDCAP* $type] || [string match COVER* $type]} {
      lappend physical [$master getName]
    }
  }
}
if {[catch {write_verilog -remove_cells $physical $::env(SCAN_NETLIST_OUT)} message]} {
  fail "write_verilog failed: $message"
}

# Source of a net, back through buffers and delay cells, with the inversions counted
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list "" $inverted]
}

# Listing
if {[catch {open $::env(SCAN_CHAINS)} listing]} {
  fail "cannot read $::env(SCAN_CHAINS)"
}
set chains {}
set row 0
while {[gets $listing line] >= 0} {
  incr row
  if {![regexp {^([0-7]) (\S+)( lockup)?$} $line -> chain name lockup]} {
    fail "cannot parse row $row of $::env(SCAN_CHAINS): $line"
  }
  dict lappend chains $chain [list $name [expr {$lockup ne ""}]]
}
close $listing

# Each element's scan input must come from the element before it, without inversion
set problems 0
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain missing from $::env(SCAN_CHAINS)"
  }
  set pad [expr {$chain < 4 ? "u_pad_lane0_data_$chain" : "u_pad_lane1_data_[expr {$chain - 4}]"}]
  set previous "$pad/p2c"
  set flops 0
  set latches 0
  foreach element [dict get $chains $chain] {
    lassign $element name lockup
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "chain $chain: $name not in the database"
      incr problems
      set previous ""
      continue
    }
    set master [[$inst getMaster] getName]
    if {$lockup} {
      set pin D
      incr latches
      set expected_master sg13g2_dllrq_*
    } else {
      set pin SCD
      incr flops
      set expected_master sg13g2_sdf*
    }
    if {![string match $expected_master $master]} {
      puts "chain $chain: $name is a $master"
      incr problems
    }
    lassign [source_of [[$inst findITerm $pin] getNet]] source inverted
    if {$source ne $previous || $inverted} {
      puts "chain $chain: $name/$pin is driven from [expr {$source eq "" ? "nothing" : $source}]\
        [expr {$inverted ? "inverted" : ""}], listing gives $previous"
      incr problems
    }
    set previous "$name/Q"
  }
  set mux [$block findInst scan_out_mux_$chain]
  if {$mux eq "NULL"} {
    puts "chain $chain: scan_out_mux_$chain missing"
    incr problems
  } else {
    lassign [source_of [[$mux findITerm A1] getNet]] source inverted
    if {$source ne $previous || $inverted} {
      puts "chain $chain: scan_out_mux_$chain/A1 is driven from $source, listing ends on $previous"
      incr problems
    }
  }
  puts "chain $chain flops $flops lockups $latches"
}

# Flops that no chain lists
set listed 0
dict for {chain elements} $chains {
  foreach element $elements {
    if {![lindex $element 1]} {
      incr listed
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $listed} {
  puts "database has $scan_flops scan flops, listing has $listed"
  incr problems
}
puts "trace problems $problems"
