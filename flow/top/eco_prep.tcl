# Top ECO settings

# Bar the cells that the platform leaves out. The ECO stage loads no list of
# its own, and its hold repair otherwise drives the wires to the stations
# with HB1xp67 delay cells, whose slew then breaks the limit.
set_dont_use $::env(DONT_USE_CELLS)

# Split the wires that come within a tenth of the slew limit: the sign-off's
# derates read up to 7% more slew on the channel repeaters than the flow
set_max_transition 288 [current_design]
