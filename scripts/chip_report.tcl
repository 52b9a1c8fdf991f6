# Utilization, and core_clk skew and insertion delay at the slow corner, on the database named by CHECK_DB

proc fail {message} {
  puts "FAIL chip_report: $message"
  exit 1
}

set results build/flow/results/ihp-sg13g2/cordoba_chip/base
set database build/flow/cordoba_chip_placed.odb
set constraints $results/3_place.sdc
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
foreach file [list $database $constraints] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}
foreach variable {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    fail "$variable not set"
  }
}

# Slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
foreach liberty $libraries {
  if {[catch {read_liberty $liberty} message]} {
    fail "cannot read $liberty: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}

# Utilization: standard cells without fill, and macros, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || ([string match CORE* $type] && $type ne "CORE_SPACER")} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  fail "no core or no cells in $database"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f of %.0f um2 of core)" $utilization $cell_area $core_area]

# Parasitics: extracted when a SPEF is given, else estimated from the placement
if {[info exists ::env(CHECK_SPEF)]} {
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    fail "cannot read $::env(CHECK_SPEF): $message"
  }
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Sinks of core_clk: flop and macro clock pins that no other clock reaches
set clock [get_clocks core_clk]
set half_period [expr {[get_property $clock period] / 2.0}]
set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
set sinks {}
foreach pin [concat $rising $falling] {
  set clock_names {}
  foreach pin_clock [get_property $pin clocks] {
    lappend clock_names [get_name $pin_clock]
  }
  if {$clock_names eq "core_clk"} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pin on core_clk"
}

# A tree exists when most sinks hang on a net that a buffer or inverter drives
set buffered 0
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
  if {$lib_cell ni {"" NULL} && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    incr buffered
  }
}
set buffered_pct [expr {100.0 * $buffered / [llength $sinks]}]
if {$buffered_pct < 50.0} {
  fail [format "no clock tree, %d of %d core_clk sinks on buffered nets; utilization %.1f%% (%s)" \
    $buffered [llength $sinks] $utilization $database]
}

# Insertion delay of each sink from its late rising arrival, less the edge that launched it
set falling_names {}
foreach pin $falling {
  lappend falling_names [get_full_name $pin]
}
set latest -1e9
set earliest 1e9
set macro_pins 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  if {[get_full_name $pin] in $falling_names} {
    set arrival [expr {$arrival - $half_period}]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    incr macro_pins
  }
}
puts [format "latest core_clk arrival %.3f ns at %s" $latest $latest_pin]
puts [format "earliest core_clk arrival %.3f ns at %s" $earliest $earliest_pin]
puts [format "PASS chip_report: utilization %.1f%%, core_clk insertion %.3f to %.3f ns, skew %.3f ns over %d sinks (%d macro pins), slow corner, parasitics %s (%s)" \
  $utilization $earliest $latest [expr {$latest - $earliest}] [llength $sinks] $macro_pins $parasitics $database]
