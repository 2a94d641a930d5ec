# floorplan
export FLOORPLAN_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
