# Hand-off views of one corner from the final database

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/hornshark_fca_$corner.spef
read_spef $out/hornshark_fca_$corner.spef

# Timing model
# The model leaves out the SDC's port drivers, because write_timing_model
# would count the clock port's driving cell into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name hornshark_fca_$corner -cell_name hornshark_fca $out/hornshark_fca_$corner.lib

# Corner-independent views, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/hornshark_fca.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/hornshark_fca.v
}
