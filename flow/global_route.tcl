# Metal2 carries the cells' pins and Metal3 the pin escapes, so the router keeps
# more of their tracks free than on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
