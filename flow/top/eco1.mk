# pdcp_top ECO 1 settings, on top of the released settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export FLOW_VARIANT = eco1

# The released routed top, and the counters' cells from the patched synthesis
export ECO1_START_ODB = $(WORK_HOME)/results/asap7/pdcp_top/base/6_final.odb
export ECO1_CONE = $(WORK_HOME)/results/asap7/pdcp_top/eco1/cone.tcl

# Filler cells are removed in a square this wide (um) around each group's
# place, to make room for its cells
export ECO1_ROOM_UM ?= 12
# New flops that one leaf buffer of the clock tree may take
export ECO1_SINKS_PER_LEAF ?= 4

# Margins (ps) to which the ECO repairs the paths of its own cells, in each
# mode timed alone
export ECO1_SETUP_MARGIN ?= 10
export ECO1_HOLD_MARGIN ?= 10
# Buffer beside each released register that the new cells read
export ECO1_SOURCE_BUFFER ?= BUFx4f_ASAP7_75t_R
export ECO1_ROUNDS ?= 4
