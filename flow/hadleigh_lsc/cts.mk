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
# pins, as the placement estimates them after the tree, that lines the
# earliest of the top's registers up with the earliest sinks of the slices.
# From the routed top of the first gated tree (run top-15-route, SS with the
# derates): the slice's own clock check puts its sinks 202 to 264 ps behind
# its pin; a pin's early arrival is 20 ps less than its late one; the top's
# earliest register comes 66 ps before its registers' late mean. Lined up,
# the registers' late mean stands 248 ps past the pins' late arrival; the
# placement estimate puts the registers 19 ps and the pins 13 ps later than
# the routed parasitics do.
export SLICE_INSIDE_LATENCY   = 254

# Setup repair aims at 50 ps, over the 40 ps bar, for what routing takes.
export SETUP_SLACK_MARGIN     = 50

# Flat timing reads hold inside a slice a few ps worse than the slice alone,
# and the top's ports into the slices take the same margin.
export HOLD_SLACK_MARGIN      = 15
