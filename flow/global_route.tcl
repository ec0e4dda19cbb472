# Metal2 carries the cells' pins and Metal3 the pin escapes, so the router keeps
# more of their tracks free than on Metal4 and Metal5. Both are derated by 0.3, as
# the placer's routability estimate takes every layer. At 0.65 and 0.5 the mouths of
# the bank channels and the SRAMs' corners overflowed, while detailed routing, which
# finishes in about ten seconds here, found the tracks it needed.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
