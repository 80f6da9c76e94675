# CAPACITY FOR DETAILED ROUTING
# Metal2 carries the cell pin escapes, so global routing leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
