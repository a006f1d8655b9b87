# Functional ECO of the routed top

eco_mk := $(abspath $(lastword $(MAKEFILE_LIST)))

eco1_results = $(FLOW_WORK)/top/results/asap7/pdcp_top/eco1
ECO1_SRC_ABS = $(flow_root)/build/eco1/src

# Synthesize the patched RTL with the top's own script and settings. The
# netlist is the reference of the ECO's equivalence check, and the ECO takes
# the cells of its new registers from it.
.PHONY: eco1-synth
eco1-synth:
	$(call run_stage,top,eco1_synth,$(addprefix $(ECO1_SRC_ABS)/,$(call rtl_files,rtl/pdcp_top.f)) \
		$(flow_root)/constraints/pdcp_top.sdc $(flow_root)/tools/synth.tcl $(flow_root)/flow/top/config.mk $(slice_abstract),\
		$(eco1_results)/1_2_yosys.v,\
		$(call orfs,top) -f $(flow_mk) FLOW_VARIANT=eco1 PROJECT_ROOT=$(ECO1_SRC_ABS) \
		SDC_FILE=$(flow_root)/constraints/pdcp_top.sdc gatesyn-netlist)

# The stock flow's make on the ECO's settings
orfs_eco1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_root)/flow/top/eco1.mk \
	WORK_HOME=$(FLOW_WORK)/top \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES)

platform_cell_lefs = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Insert the new cells into the released routed top, place, stitch and route them
.PHONY: eco1-insert eco1-insert-step
eco1-insert: eco1-synth
	$(call run_stage,top,eco1_insert,$(eco1_results)/1_2_yosys.v $(call results,top)/6_final.odb \
		$(flow_root)/scripts/eco_cone.py $(flow_root)/flow/top/eco1.tcl $(flow_root)/flow/top/eco1_procs.tcl $(flow_root)/flow/top/eco1.mk \
		$(flow_root)/flow/top/config.mk,$(eco1_results)/5_1_eco1_insert.odb,\
		$(PYTHON) $(flow_root)/scripts/eco_cone.py --netlist $(eco1_results)/1_2_yosys.v --top pdcp_top \
		--lef $(platform_cell_lefs) --registers 'u_regs\.notices_[ab]\[\d+\]\$$.*' --out $(eco1_results)/cone.tcl \
		&& $(call orfs_eco1) -f $(flow_mk) -f $(eco_mk) eco1-insert-step)

eco1-insert-step:
	$(OPENROAD_CMD) $(flow_root)/flow/top/eco1.tcl 2>&1 | tee $(LOG_DIR)/5_1_eco1_insert.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco1-timing-step
eco1-timing-step:
	$(OPENROAD_CMD) $(flow_root)/flow/top/eco1_timing.tcl 2>&1 | tee $(LOG_DIR)/$(basename $(ECO1_TIMING_OUT)).log; test $${PIPESTATUS[0]} -eq 0

# Repair the ECO's paths in the function mode, then in the shift mode, each
# timed in a session of its own
eco1_timing = $(call orfs_eco1) -f $(flow_mk) -f $(eco_mk) SIGNOFF_MODE=$(1) ECO1_TIMING_IN=$(2) ECO1_TIMING_OUT=$(3) eco1-timing-step

.PHONY: eco1-timing eco1-final eco1
eco1-timing: eco1-insert
	$(call run_stage,top,eco1_timing,$(eco1_results)/5_1_eco1_insert.odb $(flow_root)/flow/top/eco1_timing.tcl \
		$(flow_root)/flow/top/eco1_procs.tcl $(flow_root)/flow/top/eco1.mk $(flow_root)/constraints/pdcp_top.sdc,\
		$(eco1_results)/5_3_eco1_shift.odb,\
		$(call eco1_timing,func,5_1_eco1_insert.odb,5_2_eco1_func.odb) \
		&& $(call eco1_timing,shift,5_2_eco1_func.odb,5_3_eco1_shift.odb))

# The flow's final stage on the ECO's database
eco1-final: eco1-timing
	$(call run_stage,top,eco1_final,$(eco1_results)/5_3_eco1_shift.odb $(call results,top)/5_route.sdc \
		$(flow_root)/flow/top/eco1.mk $(flow_root)/flow/top/final_rc.tcl,$(eco1_results)/6_final.gds,\
		cp $(eco1_results)/5_3_eco1_shift.odb $(eco1_results)/5_route.odb \
		&& cp $(call results,top)/5_route.sdc $(eco1_results)/5_route.sdc \
		&& $(call orfs_eco1) do-finish do-gds)

eco1: eco1-final

# Abstract of the ECO'd top for chip integration, as abstract-top writes the
# released top's
.PHONY: abstract-top-eco1
abstract-top-eco1:
	$(call run_stage,top,abstract_eco1,$(eco1_results)/6_final.odb \
		$(flow_root)/constraints/pdcp_top.sdc $(common_tcl)/abstract.tcl $(flow_root)/flow/top/abstract_supply.tcl \
		$(flow_root)/flow/top/eco1.mk $(slice_abstract) $(call results,slice)/pdcp_slice_typical.lib \
		$(TOP_ABSTRACT_SPEF),\
		$(eco1_results)/pdcp_top_fast.lib,\
		$(call orfs_eco1) -f $(flow_mk) ABSTRACT_SOURCE=6_final ABSTRACT_SPEF=$(TOP_ABSTRACT_SPEF) abstract-top-views)
