# Netlist and pin directions of the start database, for eco/window_cone.py

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

set stream [open $::env(ECO_WORK)/start_pins.tsv w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $stream "[$master getName]\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
    }
  }
}
close $stream

# One line per connected signal pin: instance, master, pin, net
set stream [open $::env(ECO_WORK)/start_netlist.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $stream "[$inst getName]\t$master\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $stream "PORT\tPORT\t[$bterm getName]\t[$net getName]"
  }
}
close $stream
