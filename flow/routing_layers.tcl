# ROUTING LAYERS
# Signals use Metal1 to Metal5. Metal1 holds the cells' pins and rails, so global routing gives it only a fifth of
# its tracks, and Metal2, which carries most pin access, keeps the most room of the rest.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
