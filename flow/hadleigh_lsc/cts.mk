# CLOCK TREE
# As in the slice, the SRAMs' clock pins leave the net while the tree is
# built and hang on the register tree after it, and timing is repaired at
# both corners only then. The slices stay on the net as sinks, and the tree
# builder counts the insertion delay of their timing views. The lite_clk
# tree is then delayed to the core tree's mean arrival (cts_finish.tcl).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/lsc_index_slice/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/hadleigh_lsc/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing reads hold inside a slice a few ps worse than the slice alone,
# and the top's ports into the slices take the same margin.
export HOLD_SLACK_MARGIN      = 15
