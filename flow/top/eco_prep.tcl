# Top ECO settings

# Bar the cells that the platform leaves out. The ECO stage loads no list of
# its own, and its hold repair otherwise drives the wires to the stations
# with HB1xp67 delay cells, whose slew then breaks the limit.
set_dont_use $::env(DONT_USE_CELLS)

