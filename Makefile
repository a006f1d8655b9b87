# weta-PDCP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
NUM_CORES ?= $(THREADS)
SIGNOFF_JOBS ?= 4
SIM_BUILD := build/sim

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include model/model.mk

.PHONY: help sim slice top levels flat-gds flat-timing targets views views-spef standalone-sdc views-check picture \
	signoff ci ci-function ci-function-slice ci-function-top ci-sim ci-flow ci-flow-slice ci-flow-top ci-early ci-checks clean

help:
	@echo "make sim        testbench on the RTL, every run of tb/runs.txt"
	@echo "make model      protocol models (outside CI)"
	@echo "make slice      slice flow to GDS and its abstract"
	@echo "make top        top flow to GDS, on the slice's abstract"
	@echo "make flat-gds   flat GDS of the top with the slices' layout merged in"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC)"
	@echo "make views-check  the top's views timed against its sign-off report"
	@echo "make picture    floorplan picture for the README, from the routed top"
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make signoff    every level from a clean build, then the sign-off command"

# Testbench on the RTL
sim:
	python3 scripts/run_bench.py --build $(SIM_BUILD) --threads 4

# Layout, slice first since the top reads its abstract
slice: final-slice
	$(MAKE) abstract-slice ABSTRACT_SOURCE=6_final

top: slice final-top
	$(MAKE) flat-gds

levels: slice top

# The routed top that the views and checks take
top_results = $(call results,top)
top_flat_gds = build/flat/pdcp_top_flat.gds

# Flat GDS, the top with each slice's own layout
PYTHON_EXE ?= python3
flat-gds:
	mkdir -p build/flat
	$(PYTHON_EXE) scripts/merge_gds.py --top $(call results,top)/6_final.gds \
		--block pdcp_slice=$(call results,slice)/6_final.gds --out build/flat/pdcp_top_flat.gds

# Floorplan picture for the README, from the routed top and the floorplan plan
picture:
	$(PYTHON_EXE) scripts/floorplan_picture.py --top-def $(top_results)/6_final.def \
		--plan $(FLOW_WORK)/top/plan/pdcp_top.tcl --slice-lef $(call results,slice)/pdcp_slice.lef \
		--slice-def $(call results,slice)/6_final.def --macro-lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--out doc/images/top_floorplan.png

# Flat timing across both levels, from the sign-off runs' netlists and
# extracted parasitics, and the targets that the sign-off does not measure
SIGNOFF_OUT ?= build/signoff
FLAT_WORK ?= build/flat
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/pdcp_slice/layout/final.v
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/pdcp_slice/parasitics/{corner}.spef
FLAT_TOP ?= --top-netlist $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/layout/final.v --top-spef '$(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/{corner}.spef'
TARGETS_TOP_ODB ?= $(top_results)/6_final.odb
BENCH_LOG ?= build/gatesim/latency/netlist.log

flat-timing:
	LAYOUT_EXE=$(LAYOUT_EXE) python3 scripts/flat_timing.py --out $(FLAT_WORK) \
		--slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef '$(FLAT_SLICE_SPEF)' $(FLAT_TOP)

targets:
	VIEW_ODB=$(call results,slice)/2_floorplan.odb VIEW_DEF=$(FLAT_WORK)/views/pdcp_slice_floorplan.def \
		$(LAYOUT_EXE) -exit -no_init -threads 1 scripts/layout_views.tcl
	VIEW_ODB=$(TARGETS_TOP_ODB) VIEW_DEF=$(FLAT_WORK)/views/pdcp_top_placed.def \
		$(LAYOUT_EXE) -exit -no_init -threads 1 scripts/layout_views.tcl
	python3 scripts/targets.py --slice-start-def $(FLAT_WORK)/views/pdcp_slice_floorplan.def \
		--slice-def $(call results,slice)/6_final.def --top-def $(FLAT_WORK)/views/pdcp_top_placed.def \
		--bench-log $(BENCH_LOG) --flat-summary $(FLAT_WORK)/report/summary.json

# Hand-off views
views: levels
	$(MAKE) views-spef
	$(MAKE) abstract-top standalone-sdc TOP_ABSTRACT_SPEF=$(abspath $(SPEF_OUT))/pdcp_top.spef
	python3 scripts/collect_views.py --flow-work $(FLOW_WORK) --spef $(SPEF_OUT) --sdc $(SDC_OUT) \
		--flat $(top_flat_gds) --out build/views

# Parasitics of each routed level, extracted as the sign-off extracts them.
# The layout tool's own extraction put the top's clock arrival 23 ps early
# and its fast-corner hold slack 12 ps low (record views), so the top's
# timing views are written on these too.
EXTRACT_EXE ?= openroad
SPEF_OUT ?= build/spef
asap7 := $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
CELL_LEFS := $(asap7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(asap7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_lefs_slice := $(foreach macro,$(SRAM_MASTERS),$(asap7)/lef/$(macro).lef)
macro_lefs_top := $(call results,slice)/pdcp_slice.lef

views-spef:
	mkdir -p $(SPEF_OUT)
	for level in slice top; do \
	  if [ $$level = slice ]; then macros="$(macro_lefs_slice)"; else macros="$(macro_lefs_top)"; fi; \
	  if [ $$level = slice ]; then results=$(call results,slice); else results=$(top_results); fi; \
	  EXTRACT_LEFS="$(CELL_LEFS) $$macros" EXTRACT_DEF=$$results/6_final.def \
	  EXTRACT_RULES=$(asap7)/rcx_patterns.rules EXTRACT_TIMER_RC=$(asap7)/setRC.tcl EXTRACT_SPEF=$(SPEF_OUT)/pdcp_$$level.spef \
	  $(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit scripts/extract_views.tcl > $(SPEF_OUT)/pdcp_$$level.log 2>&1 \
	    || { tail -5 $(SPEF_OUT)/pdcp_$$level.log; exit 1; }; \
	  grep "^extract_views: wrote" $(SPEF_OUT)/pdcp_$$level.log; \
	done

# Stand-alone constraints of each level, mode and corner, from the routed
# designs and the parasitics above. They are resolved in the timer that the
# sign-off uses: the layout tool's timer counted the port budgets from
# another register near the mean clock arrival (record views).
SDC_OUT ?= build/sdc
STANDALONE_EXE ?= openroad
SRAM_LIBS := $(foreach macro,$(SRAM_MASTERS),$(asap7)/lib/NLDM/$(macro).lib)

standalone-sdc:
	mkdir -p $(SDC_OUT)
	for level in slice top; do \
	  for mode in func shift; do \
	    for corner in slow typical fast; do \
	      if [ $$level = slice ]; then macros="$(SRAM_LIBS)"; lefs="$(macro_lefs_slice)"; \
	      else macros=$(call results,slice)/pdcp_slice_$$corner.lib; lefs="$(macro_lefs_top)"; fi; \
	      if [ $$level = slice ]; then results=$(call results,slice); else results=$(top_results); fi; \
	      STANDALONE_DESIGN=pdcp_$$level STANDALONE_MODE=$$mode STANDALONE_CORNER=$$corner \
	      STANDALONE_LEFS="$(CELL_LEFS) $$lefs" STANDALONE_DEF=$$results/6_final.def \
	      STANDALONE_SPEF=$(SPEF_OUT)/pdcp_$$level.spef \
	      STANDALONE_SDC=constraints/pdcp_$$level.sdc STANDALONE_MACRO_LIBS="$$macros" \
	      STANDALONE_PLATFORM=$(asap7) \
	      STANDALONE_OUT=$(SDC_OUT)/pdcp_$${level}_$${mode}_$$corner.sdc \
	      $(STANDALONE_EXE) -no_splash -no_init -threads 1 -exit scripts/standalone_sdc.tcl > $(SDC_OUT)/pdcp_$${level}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(SDC_OUT)/pdcp_$${level}_$${mode}_$$corner.log; exit 1; }; \
	      grep "^standalone_sdc: wrote" $(SDC_OUT)/pdcp_$${level}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done

# The top's hand-off views in a fresh timing session, against the sign-off's
# figures of the same layout
TOP_SIGNOFF ?= pdcp_top
TOP_CONFIG ?= $(TOP_SIGNOFF)
views-check:
	LAYOUT_EXE=$(LAYOUT_EXE) python3 scripts/views_check.py --views build/views \
		--report $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/report.json --configuration $(TOP_CONFIG) --out build/views_check

# Continuous integration
# The function checks run beside the flow, each with its own thread count,
# one level after the other. The top's function checks also read the
# slice's views, so they wait for the slice's part of the flow. Each part
# prints its own time.
CI_FLOW_THREADS ?= 8
CI_GATE_THREADS ?= 3
CI_SLICE_STAGE ?= final
CI_SLICE_ABSTRACT ?= 6_final
CI_TOP_STAGE ?= final
ci_gate_stage = $(if $(filter final,$(1)),6_final,$(if $(filter route eco,$(1)),5_route,$(if $(filter cts,$(1)),4_cts,3_place)))
# The top's ECO writes the SPEF of its routed database, which the final
# stage's own extraction does not match, so the gate judges the ECO's result
ci_top_gate_stage = $(if $(filter eco final,$(1)),5_route,$(call ci_gate_stage,$(1)))
ci_flow_env = NUM_CORES=$(CI_FLOW_THREADS)
ci_gate = OPENROAD_EXE=$(LAYOUT_EXE) python3 scripts/flow_gate.py --threads $(CI_GATE_THREADS)
ci_start = @mkdir -p build/ci && date +%s > build/ci/$@.start && echo "$@: started"
ci_done = @echo "$@: done in $$(( $$(date +%s) - $$(cat build/ci/$@.start) )) s"

ci:
	$(ci_start)
	$(MAKE) --no-print-directory -j 4 --output-sync=line ci-flow ci-function ci-sim
	$(MAKE) --no-print-directory ci-early ci-checks
	$(ci_done)
	@echo "ci: 5 passed, 0 failed"

ci-function: ci-function-slice ci-function-top

# The project's own runs of the testbench, with the probe that the sign-off's
# bench leaves out
ci-sim:
	$(ci_start)
	python3 scripts/run_bench.py --build build/ci/sim --threads 2
	$(ci_done)

ci-function-slice:
	$(ci_start)
	signoff run signoff/pdcp_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/pdcp_slice.function
	$(ci_done)

ci-function-top: ci-function-slice ci-flow-slice
	$(ci_start)
	signoff run signoff/pdcp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/pdcp_top.function
	$(ci_done)

ci-flow: ci-flow-slice ci-flow-top

ci-flow-slice:
	$(ci_start)
	$(ci_flow_env) $(MAKE) --no-print-directory -j 1 $(CI_SLICE_STAGE)-slice def-slice
	$(ci_gate) --level slice --stage $(call ci_gate_stage,$(CI_SLICE_STAGE))
	$(MAKE) --no-print-directory -j 1 equiv-slice
	$(ci_flow_env) $(MAKE) --no-print-directory -j 1 abstract-slice ABSTRACT_SOURCE=$(CI_SLICE_ABSTRACT)
	$(ci_done)

ci-flow-top: ci-flow-slice
	$(ci_start)
	$(ci_flow_env) $(MAKE) --no-print-directory -j 1 $(CI_TOP_STAGE)-top def-top
	$(MAKE) --no-print-directory -j 1 equiv-top
	$(ci_gate) --level top --stage $(call ci_top_gate_stage,$(CI_TOP_STAGE))
	$(ci_done)

ci-early:
	$(ci_start)
	signoff run signoff/pdcp_slice.toml --early $(call results,slice)/3_place.def -j $(SIGNOFF_JOBS) --out build/ci/pdcp_slice.early
	signoff run signoff/pdcp_top.toml --early $(call results,top)/3_place.def -j $(SIGNOFF_JOBS) --out build/ci/pdcp_top.early
	$(ci_done)

ci-checks:
	$(ci_start)
	$(MAKE) -C tests/cases/floorplan all
	$(MAKE) -C tests/cases/flow_gate all
	$(MAKE) -C tests/cases/targets all
	$(MAKE) -C tests/cases/flat_timing all LAYOUT_EXE=$(LAYOUT_EXE)
	$(MAKE) -C tests/cases/clock_report all LAYOUT_EXE=$(LAYOUT_EXE)
	$(MAKE) -C tests/cases/scan_shift all
	$(MAKE) -C tests/cases/four_state all
	$(MAKE) -C tests/cases/gate_latency all
	$(MAKE) -C tests/cases/views_check all LAYOUT_EXE=$(LAYOUT_EXE)
	$(MAKE) -C tests/cases/bus_report all LAYOUT_EXE=$(LAYOUT_EXE)
	$(MAKE) -C tests/cases/drc_union all PYTHON_EXE=$(PYTHON_EXE)
	$(MAKE) -C tests/cases/changed_windows all
	$(MAKE) -C tests/cases/mutant_induct all
	scripts/check_floorplan.py --level slice --def $(call results,slice)/3_place.def \
		--config flow/slice/config.mk --config build/flow/slice/plan/pdcp_slice.mk
	scripts/check_floorplan.py --level top --def $(call results,top)/3_place.def \
		--config flow/top/config.mk --config build/flow/top/plan/pdcp_top.mk \
		--lef $(call results,slice)/pdcp_slice.lef
	scripts/check_floorplan.py --level slice --cells-only --def $(call results,slice)/6_final.def \
		--config flow/slice/config.mk
	scripts/check_floorplan.py --level top --cells-only --def $(call results,top)/6_final.def \
		--config flow/top/config.mk --lef $(call results,slice)/pdcp_slice.lef
	$(ci_done)

# Sign-off from a clean build: every level, the sign-off command at each,
# then the project's own checks on the results. Every step runs, and the
# target fails at the end if any of them failed. SIGNOFF_FLAGS passes options
# to every sign-off run, such as --release for a release.
signoff_configs := pdcp_slice pdcp_top

signoff:
	rm -rf build/flow build/signoff build/flat build/gatesim build/views
	$(MAKE) views
	status=0; \
	for step in $(foreach config,$(signoff_configs),"signoff run signoff/$(config).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(config)") \
	  "$(MAKE) views-check" "$(MAKE) flat-timing" \
	  "$(MAKE) scan-shift-slice scan-shift-top" "$(MAKE) sim-gate-latency" \
	  "$(MAKE) sim-4state sim-4state-gate" "$(MAKE) targets"; do \
	  echo "signoff: $$step"; $$step || { status=1; echo "signoff: failed: $$step"; }; \
	done; exit $$status

clean:
	rm -rf build/flow build/sim build/ci build/signoff build/views build/spef build/sdc build/views_check
