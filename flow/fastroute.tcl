# crowding Metal2 slows detailed routing, so its capacity is cut most
set_global_routing_layer_adjustment Metal2 0.65
# Metal3 gives back some of the east-west capacity that the Metal5 straps take (6% of Metal5). The
# east-west stream along the top of dl_map, where the downlink transmitter's gearbox wires, filled the
# global routes at 0.40 (1 or 2 edges over, builds b4 and v2 of run 014), while detailed routing used
# 34% of the Metal3 tracks there and 50% at its densest (v2): 0.35 keeps 65% of them.
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
