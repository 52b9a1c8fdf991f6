# Standard-cell power of one activity file at the typical corner, for power_ratio.sh

proc fail {message} {
  puts "FAIL power_ratio: $message"
  exit 1
}

foreach variable {POWER_DB POWER_SDC POWER_SAIF POWER_SCOPE PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    fail "$variable not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_SAIF)] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}

# Typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach liberty [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib] {
  if {[catch {read_liberty $liberty} message]} {
    fail "cannot read $liberty: $message"
  }
}
if {[catch {read_db $::env(POWER_DB)} message]} {
  fail "cannot read $::env(POWER_DB): $message"
}
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  fail "cannot read $::env(POWER_SDC): $message"
}

# Parasitics: extracted, or estimated from placement before routing
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)]} {
    fail "$::env(POWER_SPEF) missing"
  }
  if {[catch {read_spef $::env(POWER_SPEF)} message]} {
    fail "cannot read $::env(POWER_SPEF): $message"
  }
  puts "parasitics extracted $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[catch {estimate_parasitics -placement} message]} {
    fail "estimate_parasitics failed: $message"
  }
  puts "parasitics estimated"
}

# Activity of the window
if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
  fail "cannot read $::env(POWER_SAIF): $message"
}
report_activity_annotation

# Macros and pads stand in their own groups of the report, by their Liberty cell class, so the
# standard cells are the sequential, combinational and clock rows.
report_power -digits 6
