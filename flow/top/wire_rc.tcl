# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price signal wires as the mean of M4 and M6, which carry the long buses in
# the channels and the spine. The platform's figure (32 ohm/um, between M2
# and M3) doubles the delay of those wires before global routing, and repair
# then strings buffers along them that the routed top does not need.
set_wire_rc -signal -resistance 1.61e-2 -capacitance 1.83e-1

# Price clock wires as on M5, as the clock trunk script does for the tree
set_wire_rc -clock -layer M5
