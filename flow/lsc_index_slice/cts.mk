# CLOCK TREE
# The SRAMs' clock pins join the register tree after it is built, and timing
# is repaired at both corners only then, against port delays that follow the
# tree (cts_finish.tcl).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/lsc_index_slice/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/lsc_index_slice/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold at the SRAM inputs is 50 ps, and timing across the hierarchy reads
# hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN      = 15
