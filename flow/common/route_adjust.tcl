# CAPACITY FOR DETAILED ROUTING
# Metal2 carries the cell pin escapes and every SRAM pin, so global routing keeps half of
# it in reserve. At 0.65 the partition's incremental route after hold repair ended in
# congestion (GRT-0116).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
