# CORNERS
# All three at once, so that the sign-off helper takes as each port's
# reference the register nearest the mean clock arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# MODE
# The project's SDC behind the built tree, as sign-off reads it. What it
# sourced is written out as plain constraints.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -digits 4 $::env(VIEW_OUT)
