# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry the pin access, so global routing leaves most room
# there; against a flat 0.2 this halves detailed routing time on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
