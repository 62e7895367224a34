# GLOBAL ROUTE
# Routed by congestion alone: with the critical nets routed first, a few
# cells under the west live-table SRAM stayed one track over, and the
# spine's paths meet with room at this stage.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 \
	-critical_nets_percentage 0 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hadleigh_lsc/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lsc_index_slice/route_check.tcl
