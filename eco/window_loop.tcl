# Setup of the coincidence window's loop at one corner, for the ECO's before-and-after table
#
# make runs this once for each corner and database (eco/eco.mk, window-loop), since with several
# corners loaded the timer takes the slow corner's delays. It times the final database with the
# functional constraints and the parasitics of sign-off's extraction for the corner (LOOP_SPEF),
# with propagated clocks, and writes one line per corner to LOOP_OUT:
#   CORNER  worst setup slack from a window register to a window register (ns), its start and end,
#   and the number of window registers
# (The worst setup into the window's registers from anywhere was left out: that search ended in a
# segmentation fault of the timer on 1.2's database.)
# It fails when the database has no window registers, when the SPEF is missing or when no path
# between window registers is found.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(LOOP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
read_db $::env(LOOP_DB)
if {![file exists $::env(LOOP_SPEF)]} {
  utl::error FLW 1001 "Window loop: no parasitics at $::env(LOOP_SPEF)."
}
set divider [lindex [exec grep -m1 DIVIDER $::env(LOOP_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(LOOP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

set window {}
foreach cell [all_registers -cells] {
  if {[string match u_core.u_coinc_window.* [get_full_name $cell]]} {
    lappend window $cell
  }
}
if {[llength $window] == 0} {
  utl::error FLW 1002 "Window loop: no registers of u_core.u_coinc_window in $::env(LOOP_DB)."
}
set loop [find_timing_paths -path_delay max -from $window -to $window -group_path_count 1]
if {[llength $loop] == 0} {
  utl::error FLW 1003 "Window loop: no setup path between the window's [llength $window] registers."
}
set loop [lindex $loop 0]
set line [format "%s\t%.3f\t%s\t%s\t%d" $corner [expr {[$loop slack] * 1e9}] \
  [get_full_name [get_property $loop startpoint]] [get_full_name [get_property $loop endpoint]] [llength $window]]
puts $line
set stream [open $::env(LOOP_OUT) a]
puts $stream $line
close $stream
