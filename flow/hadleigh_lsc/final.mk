# GDS
# The flow streams the top with the slices' cell left empty. The slice's own
# GDS is merged in after it, each of its copies of a kit cell checked against
# the kit and dropped, so that the stream defines every cell once.
export GDS_ALLOW_EMPTY = fakeram.*|lsc_index_slice

.PHONY: do-gds-slice
do-gds-slice: do-gds
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_merge.py --top $(GDS_MERGED_FILE) \
		--partition $(SLICE_VIEWS)/lsc_index_slice.gds --name lsc_index_slice \
		$(foreach file,$(GDS_FILES),--kit $(file)) --out $(GDS_FINAL_FILE)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hadleigh_lsc/final_report.tcl
