# SPINE CROSSINGS
# The SRAMs close M1 to M4, so the east-west wires of the spine crowd into
# the margins under the live-table pair and onto M6 over it. M4 and M6 keep
# more of their tracks for the global route than the platform's 0.25 grants.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
