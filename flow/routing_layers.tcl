# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 above the cells' Metal1. Metal2 carries most pin access, so it keeps the most
# room in global routing.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
