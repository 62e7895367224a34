# GDS
# The slices' cells come from the slice's own GDS.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/lsc_index_slice.gds

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hadleigh_lsc/final_report.tcl
