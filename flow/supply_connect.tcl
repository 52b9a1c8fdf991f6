# Supply pins of dont_touch cells, joined on the final database

# global_connect leaves a dont_touch cell alone, so the delay chains of flow/shift_delays.tcl kept
# their VDD and VSS pins off the supply nets to the end (sign-off grid check of run 15: 24 pins).
# Their pins touch the rails in the layout already, so only the database's connections change.
# The database is written only when a pin was joined.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set lifted {}
set open_pins 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
  $inst setDoNotTouch 0
  lappend lifted $inst
}
if {$open_pins == 0} {
  utl::info FLW 950 "Every supply pin of the [llength $lifted] dont_touch cells is on a net."
  foreach inst $lifted {
    $inst setDoNotTouch 1
  }
  exit
}
global_connect
foreach inst $lifted {
  $inst setDoNotTouch 1
}
set left 0
foreach inst $lifted {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr left
    }
  }
}
if {$left > 0} {
  utl::error FLW 951 "$left supply pins of dont_touch cells are still on no net."
}
write_db $::env(FINAL_ODB)
utl::info FLW 952 "Joined $open_pins supply pins of [llength $lifted] dont_touch cells."
