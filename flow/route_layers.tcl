# Pin access crowds Metal2 and Metal3, so global routing leaves them more room than the
# layers above. Placement keeps the floorplan's own value, since these are set for the router alone.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
