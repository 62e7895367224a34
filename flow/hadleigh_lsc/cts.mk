# CLOCK TREE
# As in the slice, the SRAMs' clock gates leave the net while the tree is
# built and join its branches after it, and timing is repaired at both
# corners only then. The slices stay on the net as sinks, and the tree
# builder counts the insertion delay of their timing views. The top's
# register tree is then delayed to the slices' sinks, and the lite_clk tree
# to the core tree's mean arrival (cts_finish.tcl).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder's own skew bound, a tenth of the period, left the top's
# flops 405 to 453 ps from the port with the clock gates in the tree, and
# the port registers up to 28 ps ahead of the mean that the port budgets
# count from.
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} -max_skew 20
export PRE_CTS_TCL            = $(FLOW_DIR)/lsc_index_slice/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/hadleigh_lsc/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Mean late arrival at the top's registers less that at the slices' clock
# pins, at SS with the derates, that puts the top's window of sinks in the
# middle of the slices'. The slice's own clock check puts its sinks 157 to
# 203 ps behind its pin, so the middle of the slices' window stands 170 ps
# past the pins' late arrival (the pins' early arrival is 20 ps less), and
# the top's registers' late mean stands 20 ps past the middle of their own
# window (make-signoff-4).
export SLICE_INSIDE_LATENCY   = 190

# Flat timing reads hold inside a slice a few ps worse than the slice alone,
# and the top's ports into the slices take the same margin.
export HOLD_SLACK_MARGIN      = 15
