# pdcp_slice layout settings

export DESIGN_NAME = pdcp_slice
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTL_FILELIST = $(PROJECT_ROOT)/rtl/pdcp_slice.f

# Libraries
# The first threshold (LVT) gives the flops and the clock tree. Synthesis and
# repair may also use RVT and SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep DFFHQx4 out, which has no scan twin. The platform sets this list after
# the design's settings, so it is held with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Constraints
# The flow leaves scan_en and scan_mode free, so that repair sees the shift
# paths as well as the functional ones.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/pdcp_slice.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SDC_SCAN_FREE = 1

# Floorplan, from the generator
-include $(WORK_HOME)/plan/pdcp_slice.mk
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/pdcp_slice.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_SKIP = *reset_sync*
export SCAN_CHAINS_PLAN = 0 clk_core 1 clk_core 2 clk_core 3 clk_core
export SCAN_CHAIN_LIMIT = 2000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_place.tcl
# Every input keeps the buffer that the port buffering gave it, and those
# that it left out get one after placement, tick_advance among them. The
# scan inputs are left to their hold buffers, of which the ECO keeps the
# last one: with a buffer of their own (slice run 15), the top's wires to
# them missed setup by 33 ps (top runs 65 and 66); without (slice run 16),
# the top met it (top run 67).
export KEEP_PORT_BUFFERS = 1
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export PORT_BUFFER_SKIP = scan_in*

# Clock tree and timing repair
# Repair waits for the tree, so that port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routed-database ECO: supply vias beside the SRAMs' pin edges go
export ECO_SUPPLY_TCL = $(DESIGN_DIR)/sram_edge_vias.tcl

# Port inputs carry two or three hold buffers each, for 30 to 45 ps of hold
# slack at the fast corner and under 25 ps of setup slack at the slow one.
# One buffer comes off each such path where 30 ps of hold slack remain.
export ECO_TAKEBACK_SLACK = 25
export ECO_TAKEBACK_HOLD = 30
# The scan inputs come from the top's scan ports over up to 570 um of wire,
# which gives them over 150 ps of hold at the fast corner, and the padding
# inside the slice then costs the top's setup on those wires alone.
export ECO_TAKEBACK_FROM = scan_in*
export TNS_END_PERCENT = 100

# Abstract for the top
export ABSTRACT_SOURCE ?= 6_final
