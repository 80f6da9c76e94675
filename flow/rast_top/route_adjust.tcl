source [file dirname [info script]]/geometry.tcl

# CAPACITY FOR DETAILED ROUTING
# The channels hold few cells, and their tracks are the top's only routes between the strip and the array, east-west in the horizontal channel and north-south in the vertical one, so global routing may fill them. The strip holds the cells and keeps a reserve for pin access on every layer.
set strip [list 0 0 [dict get [rast_layout] strip] [dict get [rast_layout] die_height]]
set_global_routing_layer_adjustment Metal1-TopMetal1 0.0
# Metal1 runs east-west between the rails. The channels' cells are few, so global routing may use
# 70% of its tracks there; the strip's cells need all of it.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_region_adjustment $strip -layer Metal1 -adjustment 1.0
set_global_routing_region_adjustment $strip -layer Metal2 -adjustment 0.3
set_global_routing_region_adjustment $strip -layer Metal3 -adjustment 0.3
set_global_routing_region_adjustment $strip -layer Metal4 -adjustment 0.1
set_global_routing_region_adjustment $strip -layer Metal5 -adjustment 0.1
set_global_routing_region_adjustment $strip -layer TopMetal1 -adjustment 0.1
