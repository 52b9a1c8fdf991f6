# Registers of each macro and unit bound to a band in front of the macro pins they serve

# Units and the macros whose pin edge their band faces
set unit_macros {
  bin_a0  {u_core.u_bin_a0.u_macro}
  bin_a1  {u_core.u_bin_a1.u_macro}
  bin_b0  {u_core.u_bin_b0.u_macro}
  bin_b1  {u_core.u_bin_b1.u_macro}
  cal0    {u_core.u_cal0.u_macro}
  cal1    {u_core.u_cal1.u_macro}
  tdi     {u_core.u_tdi0.u_macro u_core.u_tdi1.u_macro}
}

# Instance name patterns of each unit (regular expressions on the name without escapes)
# The counter's per-macro registers carry the macro index 0 to 3 (u_bin_a0, a1, b0, b1) as their
# first index, as in last_word[2][5]. The two macros of a buffer always take the same address, so
# synthesis keeps one set of address registers for both. Those stay out of the bands and are
# placed between the two macros.
set unit_patterns {
  bin_a0  {^u_core\.u_bin_counter\.(?![a-z]+_addr)[a-z_]+\[0\]}
  bin_a0  {^u_core\.u_bist_bin_a0/}
  bin_a1  {^u_core\.u_bin_counter\.(?![a-z]+_addr)[a-z_]+\[1\]}
  bin_a1  {^u_core\.u_bist_bin_a1/}
  bin_b0  {^u_core\.u_bin_counter\.(?![a-z]+_addr)[a-z_]+\[2\]}
  bin_b0  {^u_core\.u_bist_bin_b0/}
  bin_b1  {^u_core\.u_bin_counter\.(?![a-z]+_addr)[a-z_]+\[3\]}
  bin_b1  {^u_core\.u_bist_bin_b1/}
  cal0    {^u_core\.u_calib0\.}
  cal0    {^u_core\.u_bist_cal0/}
  cal1    {^u_core\.u_calib1\.}
  cal1    {^u_core\.u_bist_cal1/}
  tdi     {^u_core\.u_tdi_accum\.}
  tdi     {^u_core\.u_bist_tdi0/}
  tdi     {^u_core\.u_bist_tdi1/}
}

# Band sizes
# Every region is a fence to both placers here, whatever its type, and repair buffers join no
# group. Bands are therefore cut into strips with channels between them, filled to about half,
# so that a buffer on a band net is legalised into a channel beside it and not out of the band.
set band_fill 0.45
set band_min_depth 20.0
set strip_width 90.0
set channel_width 10.0
set cone_levels 12
set halo 20.0
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  set halo [lindex $::env(MACRO_PLACE_HALO) 0]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc clean_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps)}]
  } else {
    set steps [expr {floor($steps)}]
  }
  return [expr {$origin + round($steps) * $step}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# Combinational cells that drive the given input pins, back to registers, macros and pads
proc driver_cone {iterms levels} {
  set cone {}
  set seen [dict create]
  set frontier $iterms
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $seen $inst] || [$master isSequential] || ![$master isCore]
            || [string match sg13g2_tie* [$master getName]] || [$inst isFixed]} {
          continue
        }
        dict set seen $inst 1
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Registers and collar cells by name
set members [dict create]
set named [dict create]
foreach inst [$block getInsts] {
  set name [clean_name $inst]
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      dict lappend members $unit $inst
      dict set named $inst $unit
      break
    }
  }
}

# Matched registers, one line for each register or bus
foreach {unit macros} $unit_macros {
  if {![dict exists $members $unit]} {
    utl::error FLW 901 "placement regions: no instance matches unit $unit"
  }
  set buses [dict create]
  set others 0
  foreach inst [dict get $members $unit] {
    if {![[$inst getMaster] isSequential]} {
      incr others
      continue
    }
    regsub {\$.*$} [clean_name $inst] {} bus
    if {![regsub {(\]\[)[0-9]+\]$} $bus {\1*]} bus] && ![string match u_core.u_bin_counter.* $bus]} {
      regsub {\[[0-9]+\]$} $bus {[*]} bus
    }
    dict incr buses $bus
  }
  puts "placement regions: $unit matches [dict size $buses] registers or buses and $others other cells"
  dict for {bus count} $buses {
    puts [format "  %-60s %3d" $bus $count]
  }
}

# Logic between the unit's registers and its macros' inputs
# A cell that feeds two units joins neither, since it has no single place to go.
set reach [dict create]
foreach {unit macros} $unit_macros {
  set starts {}
  foreach inst [dict get $members $unit] {
    if {[[$inst getMaster] isSequential]} {
      set d_pin [$inst findITerm D]
      if {$d_pin ne "NULL"} {
        lappend starts $d_pin
      }
    }
  }
  foreach macro_name $macros {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      utl::error FLW 902 "placement regions: no macro $macro_name"
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && ![string match *CLK* [[$iterm getMTerm] getName]]} {
        lappend starts $iterm
      }
    }
  }
  foreach inst [driver_cone $starts $cone_levels] {
    dict lappend reach $inst $unit
  }
}
set cone_cells [dict create]
foreach {unit macros} $unit_macros {
  dict set cone_cells $unit 0
}
dict for {inst units} $reach {
  set units [lsort -unique $units]
  if {[llength $units] == 1 && ![dict exists $named $inst]} {
    dict lappend members [lindex $units 0] $inst
    dict incr cone_cells [lindex $units 0]
  }
}

# One band in front of each macro's pin edge, cut into strips
# The pins are on the bottom edge, so R0 faces them south and MX north.
foreach {unit macros} $unit_macros {
  set area 0.0
  foreach inst [dict get $members $unit] {
    set area [expr {$area + [inst_area $inst]}]
  }
  set area [expr {$area / ($dbu * $dbu)}]

  set width 0.0
  foreach macro_name $macros {
    set box [[$block findInst $macro_name] getBBox]
    set width [expr {$width + ([$box xMax] - [$box xMin]) / double($dbu)}]
  }
  set usable [expr {$width * $strip_width / ($strip_width + $channel_width)}]
  set depth [expr {max($band_min_depth, $area / ($band_fill * $usable))}]
  set depth [expr {ceil($depth * $dbu / $row_height) * $row_height / double($dbu)}]

  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  set band_area 0.0

  foreach macro_name $macros {
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    set depth_dbu [expr {round($depth * $dbu)}]
    if {[$macro getOrient] eq "MX"} {
      set y0 [expr {[$box yMax] + $halo_dbu}]
      set y1 [expr {$y0 + $depth_dbu}]
    } else {
      set y1 [expr {[$box yMin] - $halo_dbu}]
      set y0 [expr {$y1 - $depth_dbu}]
    }
    set y0 [snap [expr {max($y0, [$core yMin])}] [$core yMin] $row_height up]
    set y1 [snap [expr {min($y1, [$core yMax])}] [$core yMin] $row_height down]

    set strip_dbu [expr {round($strip_width * $dbu)}]
    set pitch_dbu [expr {round(($strip_width + $channel_width) * $dbu)}]
    set x [snap [$box xMin] [$core xMin] $site_width up]
    set x_end [snap [$box xMax] [$core xMin] $site_width down]
    while {$x < $x_end} {
      set x1 [snap [expr {min($x + $strip_dbu, $x_end)}] [$core xMin] $site_width down]
      odb::dbBox_create $region $x $y0 $x1 $y1
      set band_area [expr {$band_area + ($x1 - $x) * double($y1 - $y0) / ($dbu * $dbu)}]
      set x [snap [expr {$x + $pitch_dbu}] [$core xMin] $site_width up]
    }
  }

  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "placement regions: %-6s %5d cells (%d from the data cone), %6.0f um2 in %6.0f um2 of band %.1f um deep, %.0f%% full" \
    $unit [llength [dict get $members $unit]] [dict get $cone_cells $unit] $area $band_area \
    [expr {($y1 - $y0) / double($dbu)}] [expr {100.0 * $area / $band_area}]]
}
