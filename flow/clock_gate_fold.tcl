# One level of clock gating: fine gates behind a coarse gate move to the coarse gate's clock

# A fine gate's enable is ANDed with its coarse gate's enable, so the fine gate passes a pulse
# exactly when both would have. Both latch their enables in the same low phase of the clock, and
# both take the same test enable, so the pulses are the same in every mode. Registers that hang
# directly on a coarse gate keep it.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set folded 0

# The test enable reaches the gates through a buffer tree, so nets are compared at its source
proc buffered_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach fine [$block getInsts] {
  if {[[$fine getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set clock_net [[$fine findITerm CLK] getNet]
  set coarse ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set coarse [$iterm getInst]
    }
  }
  if {$coarse eq ""} {
    continue
  }
  if {[buffered_source [[$coarse findITerm SCE] getNet]] ne [buffered_source [[$fine findITerm SCE] getNet]]} {
    utl::warn FLW 951 "[$fine getName] and [$coarse getName] take different test enables, left as it is."
    continue
  }

  set gate_and [odb::dbInst_create $block $and_master "[$fine getName]_fold"]
  set enable_net [odb::dbNet_create $block "[$fine getName]_fold_enable"]
  [$gate_and findITerm A] connect [[$coarse findITerm GATE] getNet]
  [$gate_and findITerm B] connect [[$fine findITerm GATE] getNet]
  [$fine findITerm GATE] disconnect
  [$fine findITerm GATE] connect $enable_net
  [$gate_and findITerm X] connect $enable_net
  lassign [$fine getLocation] x y
  $gate_and setLocation $x $y
  $gate_and setPlacementStatus PLACED
  [$fine findITerm CLK] disconnect
  [$fine findITerm CLK] connect [[$coarse findITerm CLK] getNet]
  incr folded
}
utl::info FLW 950 "Fine clock gates moved to their coarse gate's clock: $folded."
