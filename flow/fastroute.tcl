# Global routing layers and capacity during placement
# The routability-driven placer reads these adjustments, so they stay flat and
# moderate here; global routing takes the stronger ones in route_layers.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
