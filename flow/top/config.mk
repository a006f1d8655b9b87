# pdcp_top layout settings

export DESIGN_NAME = pdcp_top
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTL_FILELIST = $(PROJECT_ROOT)/rtl/pdcp_top.f
export NUM_SLICES ?= 6
export SYNTH_PARAMETERS = NUM_SLICES=$(NUM_SLICES)
export SYNTH_BLACKBOXES = pdcp_slice
# The stations and the westbound merge gates stay in their modules, so that
# the floorplan can place each column's cells in its corridor.
export SYNTH_KEEP_MODULES = pdcp_bus_merge pdcp_bus_station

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
# Rows in the gaps between slices and in the east strips are cut away. A cell
# there draws the spine's and the channels' wires into a room 6 um wide,
# which the router cannot serve; wires still cross these rooms.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan, with the top's own flops on the last four chains
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export LEGALIZE_HOOK_TCL = $(DESIGN_DIR)/hub_adopt.tcl
export SCAN_SKIP = *reset_sync*
SCAN_FIRST_OWN = $(shell echo $$((4 * $(NUM_SLICES))))
export SCAN_CHAINS_PLAN = $(SCAN_FIRST_OWN) clk_core $(shell echo $$(($(SCAN_FIRST_OWN) + 1))) clk_core \
	$(shell echo $$(($(SCAN_FIRST_OWN) + 2))) clk_core $(shell echo $$(($(SCAN_FIRST_OWN) + 3))) clk_axil
export SCAN_CHAIN_LIMIT = 2000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Wire estimates before global routing
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# Repair before routing keeps a quarter of each slew and load limit in hand:
# the routed wires from a station to the next column's merge gate came out
# 20% heavier than estimated, and the ECO does not repair slew.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/pre_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_place.tcl

# Timing repair neither rebuilds nor copies gates: a new gate would join no
# region, and the westbound merge gates must stay in their channels.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# Clock tree and timing repair
# The trunk script builds every tree itself, so the flow's own call keeps it.
# The top's registers are balanced to the slice's mean clock latency (ps, slow
# corner), as measured at the registers of the routed slice.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export SLICE_CLOCK_LATENCY ?= 247
# Each tree below a tap aims at 20 ps of skew and 40 ps of leaf slew (ps,
# slow corner), for a port register spread under 30 ps and leaves well under
# the 60 ps slew limit at the typical corner.
export CLOCK_TAP_SKEW ?= 20
export CLOCK_LEAF_SLEW ?= 40
# Routing moves each group's mean arrival away from the estimate by which the
# trunk script balances it (ps, slow corner). The figures are top run 36's
# routed arrivals (6_final.odb with its SPEF) against its estimates. Only
# the differences between groups count. Two figures come from top run 39, read
# on the open extraction's SPEF: clk_axil's entry registers came 130 ps
# before its other registers, so their figure falls by that much; and the
# registers within 20 um of the spine, which have a tap of their own since
# run 45, take the hub registers' figure. The slices' figure comes from top
# run 54, on the sign-off's SPEF: their registers came 15 ps before their
# estimate, and the flat timing's port hold lost that much (top run 56).
# The bus stations of each column and side channel hang on a tap of their
# own in that channel since top run 60, and all of them take the strays'
# figure. Figures of their own from run 60's arrivals (run 61) put the
# latest register at 669 ps, since the router then took the trunk's climb
# up the gap 27 ps slower; the figures stay as in run 60. The middle
# column's north and south strays have figures of their own from top runs
# 72 and 73 (sign-off SPEF). Routed against their estimates, and taken
# against the hub's registers, they came 9 and 48 ps early (north) and 34
# and 38 ps early (south), where the strays' figure puts them 12 ps late;
# the north group's earliest registers set the flat skew of run 73 (120.6
# ps). Each figure is the hub registers' 28 less the mean of the two runs,
# rounded.
export CLOCK_ROUTE_LATENESS ?= clk_core/slices 9 clk_core/registers 28 clk_core/ports 32 clk_core/gates 11 \
	clk_core/strays 40 clk_core/middle_north_strays 0 clk_core/middle_south_strays -8 \
	clk_core/entry 4 clk_core/spine_strays 28 \
	clk_axil/registers 18 clk_axil/ports 13 clk_axil/gates -11 clk_axil/entry -75
# The hub's registers may lead the slices' for the spine's paths. The spine
# repeaters leave those paths over 40 ps to spare, and a lead takes the port
# registers off the mean arrival by which the port budgets and the port skew
# are judged, so none is taken.
export HUB_CLOCK_LEAD ?= 0
# A gated tree later than the slices' registers by more than this (ps) at
# placement loses its gates buffer and the tree builder's root buffer; the
# ingress stage registers' gate came 60 ps late there (top run 69).
export CLOCK_LATE_GATE ?= 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_rc.tcl

# Routing
# Repair at global route is left out: on the routed estimates the hub's clock
# leaves come out late, and hold repair added 2,000 to 10,000 buffers that the
# corridors cannot route (record top-routing).
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing stops after a fixed number of iterations and leaves the
# violations that remain to the report, so that a run ends in bounded time.
export DETAILED_ROUTE_END_ITERATION = 8

# ECO
# The routed top's repair_design buffers thousands of the nets that climb
# over the slices and overflows the corridors (record top-routing), so the
# ECO splits the few wires that miss their slew limit and repairs setup and
# hold. Slew and load are repaired before routing, with margins for the
# routed wires.
export ECO_REPAIR = slew setup hold
export PRE_ECO_TCL = $(DESIGN_DIR)/eco_prep.tcl
# The ECO times both corners in one session, in which the port budgets take
# the slow corner's tree latency: its fast-corner hold at the port flops read
# 20 ps better than a session of the fast corner alone (top run 35). A margin
# of 25 ps left +23 ps at the fast corner alone but padded paths from
# clk_axil to clk_core with seven hold buffers, which then missed setup by
# 6 ps at sign-off (top run 37).
export ECO_HOLD_MARGIN = 15
# The core clock's port inputs are repaired 18 ps tighter: in the flat
# timing, whose clock mean takes in the slices' registers, the fast corner
# read pdcp_desc[6] 17.6 ps worse than the top's own sign-off (top run 69,
# -6.6 ps against +10.9). With 25 ps the worst flat hold was +2.2 ps, on
# pdcp_free_ready, whose paths also bind setup, and setup lost 3 to 4 ps
# (top run 71); with 18, +2.9 ps (top run 70).
export ECO_INPUT_HOLD = core_clock 18 pdcp_* lega_* legb_*
# Hold buffers come off paths short of setup, one a path, where 45 ps of
# hold slack remain: the buffer's delay, the margin, and the 20 ps by which
# this session reads port flops' hold better than the fast corner alone.
# The legB input ports carried four hold buffers for +0.2 ps of setup at
# sign-off.
export ECO_TAKEBACK_SLACK = 25
export ECO_TAKEBACK_HOLD = 45
# The ECO times on the open extraction, which reads the top's long wires
# lighter than the layout tool's own, and splits slow wires into pieces of
# at most 100 um of path
export ECO_EXTRACTION = openroad
export ECO_SPLIT_LENGTH = 100
# Further rounds split the wires that still miss their slew limit once
# routed, such as those whose buffers legalizing moved far (top run 41)
export ECO_SLEW_ROUNDS = 3
# A repair buffer whose two wires run over 150 um further than its driver's
# straight line to its load is taken out first (top run 63)
export ECO_DETOUR_LENGTH = 150

