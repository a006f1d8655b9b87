export DESIGN_NAME = pdcp_top
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
