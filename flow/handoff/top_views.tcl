read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One corner a session, as for the tile's views.
set design [[ord::get_db_block] getName]
write_timing_model -cell_name $design -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
