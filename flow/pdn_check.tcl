# Supply checks on the grid: every supply pin on a net, every placed shape reached

set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 902 "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
