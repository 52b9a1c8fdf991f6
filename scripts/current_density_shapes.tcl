# Supply wires, vias and macro supply pins of a database, as text rows for current_density.py

proc fail {message} {
  puts "FAIL current_density: $message"
  exit 1
}

foreach variable {CURRENT_DB CURRENT_NETS CURRENT_SHAPES_OUT} {
  if {![info exists ::env($variable)]} {
    fail "$variable not set"
  }
}
if {[catch {read_db $::env(CURRENT_DB)} message]} {
  fail "cannot read $::env(CURRENT_DB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CURRENT_SHAPES_OUT) w]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

foreach name $::env(CURRENT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name not in $::env(CURRENT_DB)"
  }

  # Straps, rings and followpins
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        continue
      }

      # Via arrays, with their cuts counted
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      set cut_layer ""
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      if {$cuts == 0 && [$via hasParams]} {
        set params [$via getViaParams]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        set cut_layer [[$params getCutLayer] getName]
      }
      puts $out "via $name $cut_layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cuts\
        [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
    }
  }

  # Supply pins of macros, pads and bond pads, which the grid analysis takes as wires too
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {[string match CORE* $type]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      puts $out "wire $name [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
    }
  }
}
close $out
puts "shapes written"
