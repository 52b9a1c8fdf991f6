# Share of flops clocked through a clock gate, on the database named by CHECK_DB

proc fail {message} {
  puts "FAIL gated_share: $message"
  exit 1
}

set target_pct 90.0
set database build/flow/cordoba_chip_placed.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  fail "database $database missing"
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] {
  if {[catch {read_liberty $liberty} message]} {
    fail "cannot read $liberty: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

# Clock source of a pin, back through buffers, inverters and both inputs of a clock mux
# A mux counts as gated only when both of its inputs are, so that no clock path around a gate
# is taken for a gated one.
proc source_gated {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set name [get_full_name $net]
  if {[info exists ::gated_nets($name)]} {
    return $::gated_nets($name)
  }
  set ::gated_nets($name) 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL}} {
    return 0
  }
  set cell_name [get_name $lib_cell]
  set gated 0
  if {[string match sg13g2_*lgcp_* $cell_name]} {
    set gated 1
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set gated [source_gated [get_pins -of_objects $cell -filter "direction == input"]]
  } elseif {[string match sg13g2_mux2_* $cell_name]} {
    set gated 1
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A0 A1} && ![source_gated $input]} {
        set gated 0
      }
    }
  }
  set ::gated_nets($name) $gated
  return $gated
}

# Count over every flop's clock pin
set flops 0
set gated 0
set ungated_sources {}
set traced [catch {
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    incr flops
    if {[source_gated $clock_pin]} {
      incr gated
    } else {
      dict incr ungated_sources [get_full_name [get_nets -quiet -of_objects $clock_pin]]
    }
  }
} message]
if {$traced} {
  fail "clock trace stopped: $message"
}
if {$flops == 0} {
  fail "no flop found in $database"
}

# Ungated clock nets, largest first
foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_sources] {
  puts "ungated $count flops on $net"
}

set share [expr {100.0 * $gated / $flops}]
set figure [format "%d of %d flops behind a clock gate, %.1f%%, target %.0f%% (%s)" $gated $flops $share $target_pct $database]
if {$share < $target_pct} {
  fail $figure
}
puts "PASS gated_share: $figure"
