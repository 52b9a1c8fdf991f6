# Routing tracks and global routing capacity, ahead of global routing

# Tracks on the cell grid
# The platform's tracks miss the site width of 0.48 um and the row pitch of 0.42 um, which slows
# the detailed router, so Metal1 to Metal5 get tracks that fit both.
set block [ord::get_db_block]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks $layer_name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Capacity by layer
source $::env(FLOW_DIR)/route_layers.tcl

# Antenna diodes at the macros
# The macro abstracts carry no antenna areas, so the router cannot see the gates behind their
# inputs or the long wires from their outputs. Every macro input and every gate that a macro
# drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        lassign [[$target getInst] getLocation] x y
      }
      set diode [odb::dbInst_create $block $diode_master macro_antenna_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
detailed_placement
utl::info FLW 912 "Placed $diodes antenna diodes at macro pins and the gates that macros drive."
