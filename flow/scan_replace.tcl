# Scan flop replacement and clock gate test enables, ahead of the power grid

scan_replace

# Scan enables from the scan_en pad; chains are stitched later
set block [ord::get_db_block]
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en_core]
  [[$block findInst u_pad_scan_en] findITerm p2c] connect $scan_en_net
}
set enabled 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_en_net
  incr enabled
}
utl::info FLW 903 "Connected $enabled scan enables to scan_en."

# Gates from synthesis have their test enable tied low; join them to test_mode, as the wrapper
# gates are, so that every flop shifts.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $test_mode_net} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $test_mode_net
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 901 "Joined $joined clock gate test enables to test_mode."
