# Macro placement from the data flow: count buffers at the two ends, TDI macros in the south
# center, calibration memories under the north lane receivers. Pins are on each macro's bottom
# edge, so R0 faces them south and MX faces them north.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_center [expr {($core_left + $core_right) / 2.0}]

proc macro_size {pattern} {
  set inst [[ord::get_db_block] findInst [get_full_name [lindex [get_cells -hierarchical $pattern] 0]]]
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_one {pattern x y orientation} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] != 1} {
    error "macro $pattern matches [llength $cells] instances"
  }
  set name [get_full_name $cells]
  place_macro -macro_name $name -location [list [format %.2f $x] [format %.2f $y]] -orientation $orientation -exact
}

lassign [macro_size *u_bin_a0.u_macro] buffer_width buffer_height
lassign [macro_size *u_cal0.u_macro] cal_width cal_height

# Count buffers A (west) and B (east), one macro against each long edge
place_one *u_bin_a0.u_macro $core_left [expr {$core_top - $buffer_height}] R0
place_one *u_bin_a1.u_macro $core_left $core_bottom MX
place_one *u_bin_b0.u_macro [expr {$core_right - $buffer_width}] [expr {$core_top - $buffer_height}] R0
place_one *u_bin_b1.u_macro [expr {$core_right - $buffer_width}] $core_bottom MX

# TDI accumulator, side by side against the south edge
set tdi_gap 80.0
place_one *u_tdi0.u_macro [expr {$core_center - $tdi_gap / 2 - $buffer_width}] $core_bottom MX
place_one *u_tdi1.u_macro [expr {$core_center + $tdi_gap / 2}] $core_bottom MX

# Calibration memories below the lane receiver rows
# We keep 60 um of rows above them for the receivers and FIFO, and 120 um beside the count
# buffers for their logic.
set receiver_depth 60.0
set side_channel 120.0
set cal_bottom [expr {$core_top - $receiver_depth - $cal_height}]
place_one *u_cal0.u_macro [expr {$core_left + $buffer_width + $side_channel}] $cal_bottom R0
place_one *u_cal1.u_macro [expr {$core_right - $buffer_width - $side_channel - $cal_width}] $cal_bottom R0

# Halos: no rows within 20 um of a macro
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
