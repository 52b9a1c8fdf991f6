# Hand-off views of the release database at one corner
# make runs this once for each corner, since with several corners loaded a timing model takes the
# slow corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set release $::env(RESULTS_DIR)/6_final.odb

# Views of this corner alone
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set pad_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner.lib

read_db $release
read_sdc $::env(RESULTS_DIR)/6_final.sdc

# Sign-off's extraction of this corner, which make copies beside the model. write_spef would
# write the database's own extraction instead, the same for every corner.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name cordoba_chip_$corner -cell_name cordoba_chip $out/cordoba_chip_$corner.lib

# Layout views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cordoba_chip.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/cordoba_chip.v
}
