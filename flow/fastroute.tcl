# crowding Metal2 slows detailed routing, so its capacity is cut most
set_global_routing_layer_adjustment Metal2 0.65
# Metal3 gives back some of the east-west capacity that the Metal5 straps take (6% of Metal5)
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
