# Global routing layers and capacity, shared by the route stage and the ECO

# Metal2 and Metal3 are derated more than the upper layers, because crowding them slows the
# detailed router more than it saves wire.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
