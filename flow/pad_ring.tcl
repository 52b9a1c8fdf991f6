# Pad ring: pad order per edge from the chip's netlist, corners, I/O fill and bond pads

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows for the pads, outside the seal ring offset and the bond pads
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads, north and south west to east, east and west south to north
place_pads -row IO_NORTH {*}$::env(IO_NORTH_PINS)
place_pads -row IO_EAST {*}$::env(IO_EAST_PINS)
place_pads -row IO_SOUTH {*}$::env(IO_SOUTH_PINS)
place_pads -row IO_WEST {*}$::env(IO_WEST_PINS)

# Corners and fill
place_corners sg13g2_Corner
set fill_cells [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fill_cells
}
connect_by_abutment

# Bond pads on every pad cell
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] \
  [lmap pad $pads {get_full_name $pad}]

remove_io_rows
