# CORNER
# One corner a session, so that each view gets that corner's own delays. The
# slices are read through their own view of the same corner.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name hadleigh_lsc_$corner -cell_name hadleigh_lsc \
  $::env(VIEW_DIR)/hadleigh_lsc_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hadleigh_lsc.lef
}
