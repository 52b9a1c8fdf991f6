# Boxes of the cells and macros of a database, for eco/window_image.py: the ECO's own cells are
# those whose names the start's netlist (eco/window_dump.tcl) does not have

set start {}
set stream [open $::env(ECO_START_NETLIST)]
foreach line [split [read $stream] \n] {
  dict set start [lindex [split $line \t] 0] 1
}
close $stream
read_db $::env(ECO_FINAL_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $::env(ECO_CELLS) w]
puts $stream "die [expr {[[$block getDieArea] xMax] / $units}] [expr {[[$block getDieArea] yMax] / $units}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : [dict exists $start [$inst getName]] ? "kept" : "eco"}]
  if {[string match PAD* [$master getType]] || [string match bondpad* [$master getName]]} {
    set kind pad
  }
  puts $stream "$kind [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]\
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
}
close $stream
