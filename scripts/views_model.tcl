# CORNER
# Only this corner's Liberty is loaded, so that nothing of another corner
# can reach the model.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# A case from tests/cases may spoil the session, for the check's own test.
if {[info exists ::env(VIEW_CASE)]} {
  source $::env(VIEW_CASE)
}

# TIMING MODEL
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_OUT)
