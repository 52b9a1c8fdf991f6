# Per-instance power and connectivity of one activity file, for power_groups.py

if {![info exists ::env(POWER_GROUPS_DUMP)]} {
  puts "FAIL power_groups: POWER_GROUPS_DUMP not set"
  exit 1
}

# Loading, activity and the group report are those of the ratio check itself, so that the figures
# split here are the ones it judges
source [file join [file dirname [info script]] power_ratio.tcl]

set stream [open $::env(POWER_GROUPS_DUMP) w]
set scene [sta::cmd_scene]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Classes as report_power forms its groups: macros and pads by their Liberty class, then the
# clock network (every output pin a clock pin), then cells with sequentials
set instances 0
set pins 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL}} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {[string match PAD* $type]} {
    set class pad
  } else {
    set class clock
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        set class [expr {[dict exists $registers $name] ? "sequential" : "combinational"}]
        break
      }
    }
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $stream [join [list instance $name [get_name $lib_cell] $class $internal $switching $leakage] \t]
  incr instances

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $stream [join [list pin $name [$mterm getName] [string tolower [$mterm getIoType]] [$net getName]] \t]
    incr pins
  }
}

puts $stream [join [list end $instances $pins] \t]
close $stream
puts "power_groups dump $::env(POWER_GROUPS_DUMP): $instances instances, $pins pins"
