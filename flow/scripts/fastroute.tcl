# ----------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity
# ----------------------------------------------------------------------------

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it keeps the largest reserve
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5

set_routing_layers -signal $min_layer-$max_layer
