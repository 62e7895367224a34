# GLOBAL ROUTE
# The congestion left at the spine's macro corners clears only after more
# rounds than the stock 30.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hadleigh_lsc/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lsc_index_slice/route_check.tcl
