export DESIGN_NAME = pdcp_slice
export CORE_UTILIZATION = 63
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Cells to avoid
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
