# capacity reserve for the global route
# the route left about 70 gcell edges one track over the reserve, at macro pins on M4 and beside the
# M6 straps of the bands, with free tracks on each. the reserve is eased there for the route alone,
# and placement keeps the larger one.
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.05
