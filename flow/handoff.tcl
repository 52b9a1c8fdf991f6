# Hand-off views of the final chip at one corner: Liberty timing model, and at the slow corner
# the abstract LEF and the netlist
# Each corner runs in a session of its own, since with several corners loaded a timing model
# takes the slow corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name cordoba_chip_$corner -cell_name cordoba_chip $out/cordoba_chip_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cordoba_chip.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/cordoba_chip.v
}
