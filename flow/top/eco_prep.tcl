# Top ECO settings

# Bar the cells that the platform leaves out. The ECO stage loads no list of
# its own, and its hold repair otherwise drives the wires to the stations
# with HB1xp67 delay cells, whose slew then breaks the limit.
set_dont_use $::env(DONT_USE_CELLS)

# Split the wires that come within 28% of the slew limit. The sign-off read
# 343 ps of slew at a channel repeater where the flow's extraction gives 251
# ps (top run 38): a merge gate at the east end of its column's region drives
# the 200 um to the next repeater west.
set_max_transition 230 [current_design]
