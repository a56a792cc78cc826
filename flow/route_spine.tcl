# LAYER CAPACITY
# With the floorplan's cuts the global route left about a dozen gcell edges in the spine one track over, each with
# free tracks. Metal2 and Metal3 give up a little less here, for the routes alone.
set_global_routing_layer_adjustment Metal2 $::env(SLC_GRT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(SLC_GRT_METAL3)
