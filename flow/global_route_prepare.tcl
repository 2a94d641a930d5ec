# capacity reserve for the global route
# the route left about 70 gcell edges one track over the reserve, at macro pins on M4 and beside the
# M6 straps of the bands, with free tracks on each. the reserve is eased there for the route alone,
# and placement keeps the larger one.
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.05

# hold repair
# hold is repaired on the clock tree stage and on extracted wires after routing, but not here. the
# global-route estimate puts the clock 17 to 43 ps later than extraction does, and unevenly, so a hold
# repair on it buys delay cells for skews that the routed tree does not have. a margin below every
# slack turns it off.
set ::env(HOLD_SLACK_MARGIN) -1000
