# Layout flow targets

flow_mk := $(abspath $(lastword $(MAKEFILE_LIST)))
flow_root := $(abspath $(dir $(flow_mk))/..)

NUM_CORES ?= 8
FLOW_WORK ?= $(flow_root)/build/flow
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
ABSTRACT_SOURCE ?= 6_final

flow_levels := slice top
design_slice := pdcp_slice
design_top := pdcp_top

results = $(FLOW_WORK)/$(1)/results/asap7/$(design_$(1))/base

# Run the stock flow's make for one level, with the synthesis netlist taken as
# given so that it never synthesizes on its own.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_root)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK)/$(1) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	-o $(call results,$(1))/1_2_yosys.v \
	-o $(call results,$(1))/1_2_yosys.sdc

# List a file list, its nested lists one level down, and their sources
rtl_files = $(shell cd $(flow_root) && for list in $(1) $$(awk '$$1 == "-f" {print $$2}' $(1)); do \
	echo $$list; awk '$$1 != "-f" && $$1 !~ /^(\#|\/\/)/ && NF {print $$1}' $$list; done)

# Redo a stage only when the content of its inputs, its command or the
# variables given on make's command line changed.
# $(1) level, $(2) stage, $(3) input files, $(4) result that must exist, $(5) command
define run_stage
	@mkdir -p $(FLOW_WORK)/$(1)/stamps
	@for input in $(3); do \
	  test -f $$input || { echo "$(2)-$(1): missing input $$input"; exit 1; }; \
	done
	@stamp=$(FLOW_WORK)/$(1)/stamps/$(2); \
	sum=$$( (echo '$(strip $(5)) $(filter-out FLOW_WORK=% TOP_VARIANT=%,$(MAKEOVERRIDES))'; cat $(3)) | sha256sum | cut -c1-64 ); \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$sum" ] && [ -f $(4) ]; then \
	  echo "$(2)-$(1): inputs unchanged, kept $(notdir $(4))"; \
	else \
	  echo "$(2)-$(1): running"; \
	  rm -f "$$stamp"; \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  test -f $(4) || { echo "$(2)-$(1): $(4) was not written"; exit 1; }; \
	  echo "$$sum" > "$$stamp"; \
	  echo "$(2)-$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stage inputs
common_tcl = $(flow_root)/flow/common
slice_abstract = $(call results,slice)/pdcp_slice.lef \
	$(call results,slice)/pdcp_slice_slow.lib \
	$(call results,slice)/pdcp_slice_fast.lib

synth_inputs_slice = $(addprefix $(flow_root)/,$(call rtl_files,rtl/pdcp_slice.f)) \
	$(flow_root)/constraints/pdcp_slice.sdc
synth_inputs_top = $(addprefix $(flow_root)/,$(call rtl_files,rtl/pdcp_top.f)) \
	$(flow_root)/constraints/pdcp_top.sdc $(slice_abstract)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) def-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) abstract-$(1) clean-$(1)

synth-$(1):
	$$(call run_stage,$(1),synth,$$(synth_inputs_$(1)) $(flow_root)/tools/synth.tcl \
		$(flow_root)/flow/$(1)/config.mk,$(call results,$(1))/1_synth.odb,\
		$(call orfs,$(1)) -f $(flow_mk) gatesyn-netlist do-1_synth)

floorplan-$(1): synth-$(1)
	$$(call run_stage,$(1),floorplan,$(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_2_yosys.sdc \
		$(flow_root)/flow/floorplan.py $(flow_root)/flow/$(1)/config.mk $(flow_root)/flow/$(1)/pins.tcl \
		$(flow_root)/flow/$(1)/macros.tcl $(flow_root)/flow/$(1)/pdn.tcl $(common_tcl)/scan_swap.tcl $(common_tcl)/dont_use.tcl \
		$$(plan_inputs_$(1)),$(call results,$(1))/2_floorplan.odb,\
		$$(plan_command_$(1)) && $(call orfs,$(1)) do-floorplan)

place-$(1): floorplan-$(1)
	$$(call run_stage,$(1),place,$(call results,$(1))/2_floorplan.odb $(call results,$(1))/1_2_yosys.sdc \
		$(flow_root)/flow/$(1)/config.mk \
		$(common_tcl)/scan_stitch.tcl $(common_tcl)/post_place.tcl $$(place_inputs_$(1)),$(call results,$(1))/3_place.odb,\
		$(call orfs,$(1)) do-place)

def-$(1): place-$(1)
	$$(call run_stage,$(1),def,$(call results,$(1))/3_place.odb,$(call results,$(1))/3_place.def,\
		echo 'read_db $(call results,$(1))/3_place.odb; write_def $(call results,$(1))/3_place.def' \
		> $(FLOW_WORK)/$(1)/write_def.tcl && $(LAYPNR) -exit -no_init $(FLOW_WORK)/$(1)/write_def.tcl)

cts-$(1): place-$(1)
	$$(call run_stage,$(1),cts,$(call results,$(1))/3_place.odb $(flow_root)/constraints/pdcp_$(1).sdc \
		$(flow_root)/flow/$(1)/config.mk \
		$(common_tcl)/post_cts.tcl $$(cts_inputs_$(1)),$(call results,$(1))/4_cts.odb,\
		$(call orfs,$(1)) do-cts)

route-$(1): cts-$(1)
	$$(call run_stage,$(1),route,$(call results,$(1))/4_cts.odb $(flow_root)/flow/$(1)/config.mk $$(route_inputs_$(1)),\
		$(call results,$(1))/5_route.odb,$(call orfs,$(1)) do-route)

eco-$(1): route-$(1)
	$$(call run_stage,$(1),eco,$(call results,$(1))/5_3_fillcell.odb $(flow_root)/constraints/pdcp_$(1).sdc \
		$(flow_root)/flow/$(1)/config.mk $(common_tcl)/eco.tcl $(flow_root)/tools/repair_hook.tcl $$(eco_inputs_$(1)),$(call results,$(1))/5_4_eco.log,\
		$(call orfs,$(1)) -f $(flow_mk) eco-step)

final-$(1): eco-$(1)
	$$(call run_stage,$(1),final,$(call results,$(1))/5_route.odb $(flow_root)/flow/$(1)/config.mk $$(final_inputs_$(1)),\
		$(call results,$(1))/6_final.gds,$(call orfs,$(1)) do-finish do-gds)

clean-$(1):
	rm -rf $(FLOW_WORK)/$(1)
endef

$(foreach level,$(flow_levels),$(eval $(call level_rules,$(level))))

# Hooks of one level
place_inputs_slice =
place_inputs_top = $(flow_root)/flow/top/pre_global_place.tcl $(flow_root)/flow/top/spine_repeaters.tcl $(flow_root)/flow/top/channel_repeaters.tcl $(flow_root)/flow/top/scan_taps.tcl $(flow_root)/flow/top/hub_adopt.tcl $(flow_root)/flow/top/post_global_place.tcl
cts_inputs_slice =
cts_inputs_top = $(flow_root)/flow/top/clock_trunk.tcl $(flow_root)/flow/top/hub_adopt.tcl
route_inputs_slice =
route_inputs_top = $(flow_root)/flow/top/fastroute.tcl
eco_inputs_slice = $(flow_root)/flow/slice/sram_edge_vias.tcl
eco_inputs_top = $(flow_root)/flow/top/eco_prep.tcl
final_inputs_slice =
final_inputs_top = $(flow_root)/flow/top/final_rc.tcl

# Floorplan generator runs
platform_lefs = $(FLOW_HOME)/platforms/asap7/lef
plan_inputs_slice =
plan_command_slice = $(PYTHON) $(flow_root)/flow/floorplan.py slice \
	--netlist $(call results,slice)/1_2_yosys.v --lef-dir $(platform_lefs) \
	--out $(FLOW_WORK)/slice/plan
plan_inputs_top = $(call results,slice)/pdcp_slice.lef $(flow_root)/flow/top/regions.tcl $(flow_root)/flow/top/wire_rc.tcl
plan_command_top = $(PYTHON) $(flow_root)/flow/floorplan.py top \
	--netlist $(call results,top)/1_2_yosys.v --lef-dir $(platform_lefs) \
	--slice-lef $(call results,slice)/pdcp_slice.lef --out $(FLOW_WORK)/top/plan

# Abstract of the slice for the top, written from the stage named by
# ABSTRACT_SOURCE (6_final by default; 3_place gives an early estimate).
abstract-slice:
	$(call run_stage,slice,abstract,$(call results,slice)/$(ABSTRACT_SOURCE).odb \
		$(flow_root)/constraints/pdcp_slice.sdc $(common_tcl)/abstract.tcl $(flow_root)/flow/slice/config.mk,\
		$(call results,slice)/pdcp_slice_fast.lib,\
		$(call orfs,slice) -f $(flow_mk) abstract-views)

# Abstract of the top for chip integration, from the routed top: its LEF with
# the supply pins on M8 and M9, and one Liberty view a corner. TOP_ABSTRACT_SPEF
# names the parasitics to time it on, where they are not the stage's own.
TOP_ABSTRACT_SPEF ?=
abstract-top:
	$(call run_stage,top,abstract,$(call results,top)/$(ABSTRACT_SOURCE).odb \
		$(flow_root)/constraints/pdcp_top.sdc $(common_tcl)/abstract.tcl $(flow_root)/flow/top/abstract_supply.tcl \
		$(flow_root)/flow/top/config.mk $(slice_abstract) $(call results,slice)/pdcp_slice_typical.lib \
		$(TOP_ABSTRACT_SPEF),\
		$(call results,top)/pdcp_top_fast.lib,\
		$(call orfs,top) -f $(flow_mk) ABSTRACT_SPEF=$(TOP_ABSTRACT_SPEF) abstract-top-views)

# Recipes that run inside the stock flow's make, with its variables exported.
# Synthesis writes the netlist that the flow takes as 1_2_yosys.v.
.PHONY: gatesyn-netlist abstract-views eco-step
gatesyn-netlist:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.odb
	$(GATESYN) --run-record $(REPORTS_DIR)/synth_run.json $(flow_root)/tools/synth.tcl \
		2>&1 | tee $(LOG_DIR)/1_2_yosys.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Each corner's timing view is written in a session of its own, so that the
# fast view does not take the slow clock-to-output.
abstract-views:
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner $(OPENROAD_CMD) $(flow_root)/flow/common/abstract.tcl \
	    2>&1 | tee $(LOG_DIR)/7_abstract_$$corner.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The top's settings name no typical views, so its typical corner takes the
# platform's typical cells and the slice's typical view.
.PHONY: abstract-top-views
abstract-top-views: export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_RESULTS)/pdcp_slice_typical.lib
abstract-top-views: abstract-views
	$(OPENROAD_CMD) $(flow_root)/flow/top/abstract_supply.tcl 2>&1 | tee $(LOG_DIR)/7_abstract_supply.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The ECO stage repairs the routed database in place of the route stage's
# copy, so that the final stage takes its result. The hook sets the layout
# tool's own repair pricing.
eco-step:
	TOOL_REPAIR_HOOK=$(flow_root)/tools/repair_hook.tcl $(OPENROAD_CMD) $(flow_root)/flow/common/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0 && cp $(LOG_DIR)/5_4_eco.log $(RESULTS_DIR)/5_4_eco.log

# The layout tool, for scripts outside this folder that read its databases
LAYOUT_EXE := $(LAYPNR)
