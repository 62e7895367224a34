# ROWS AND TAPS
# Rows are cut around the slices and SRAMs. A piece narrower than 14 um is
# dropped rather than left without a tap: this clears the channels between
# the slices and the slivers beside the SRAMs.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
