# signals on Metal2 to Metal5, Metal1 for pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the lower layers carry most pin access, so they are derated most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
