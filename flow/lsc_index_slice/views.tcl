# CORNER
# One corner a session, so that each view gets that corner's own delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name lsc_index_slice_$corner -cell_name lsc_index_slice \
  $::env(VIEW_DIR)/lsc_index_slice_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lsc_index_slice.lef
}
