# pdcp_top layout settings

export DESIGN_NAME = pdcp_top
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTL_FILELIST = $(PROJECT_ROOT)/rtl/pdcp_top.f
export NUM_SLICES ?= 6
export SYNTH_PARAMETERS = NUM_SLICES=$(NUM_SLICES)
export SYNTH_BLACKBOXES = pdcp_slice

# Libraries, with the slice's abstract from its own run
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SLICE_RESULTS = $(WORK_HOME)/../slice/results/asap7/pdcp_slice/base
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/pdcp_slice.lef
export ADDITIONAL_LIBS = $(SLICE_RESULTS)/pdcp_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/pdcp_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/pdcp_slice_fast.lib
export GDS_ALLOW_EMPTY = pdcp_slice

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Constraints
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/pdcp_top.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SDC_SCAN_FREE = 1

# Floorplan, from the generator
-include $(WORK_HOME)/plan/pdcp_top.mk
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/pdcp_top.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan, with the top's own flops on the last four chains
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_SKIP = *reset_sync*
SCAN_FIRST_OWN = $(shell echo $$((4 * $(NUM_SLICES))))
export SCAN_CHAINS_PLAN = $(SCAN_FIRST_OWN) clk_core $(shell echo $$(($(SCAN_FIRST_OWN) + 1))) clk_core \
	$(shell echo $$(($(SCAN_FIRST_OWN) + 2))) clk_core $(shell echo $$(($(SCAN_FIRST_OWN) + 3))) clk_axil
export SCAN_CHAIN_LIMIT = 2000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_place.tcl

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
