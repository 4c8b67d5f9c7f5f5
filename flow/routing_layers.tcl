set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.05
