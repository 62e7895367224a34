# LAYER ADJUSTMENT
# The SRAMs close M1 to M4 and the slices M1 to M6, so the spine's east-west
# wires crowd into the margins under the live-table pair. The global route
# counts every track, against the platform's 75%, because the detailed
# router fills them without a violation and a reserve left a few cells
# there one track over.
set_global_routing_layer_adjustment M2-M7 0.0
