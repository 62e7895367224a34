# CLOCK TREE
# Each SRAM is clocked through its own clock gate, which leaves the clock
# net while the tree is built and joins a branch of it afterwards
# (cts_prepare.tcl, cts_finish.tcl). Timing is repaired at both corners
# only then, against port delays that follow the tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder's own skew bound is a tenth of the period. With the clock
# gates in the tree it spent 35 ps of it, against 7 ps without them.
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} -max_skew 15
export PRE_CTS_TCL            = $(FLOW_DIR)/lsc_index_slice/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/lsc_index_slice/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold at the SRAM inputs is 50 ps, and timing across the hierarchy reads
# hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN      = 15
