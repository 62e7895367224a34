# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lsc_index_slice/route_check.tcl
