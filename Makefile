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

.PHONY: help sim slice top levels flat-gds flat-timing targets views signoff ci ci-function ci-function-slice \
	ci-function-top ci-flow ci-flow-slice ci-flow-top ci-early ci-checks clean

help:
	@echo "make sim        testbench on the RTL, every run of tb/runs.txt"
	@echo "make model      protocol models (outside CI)"
	@echo "make slice      slice flow to GDS and its abstract"
	@echo "make top        top flow to GDS, on the slice's abstract"
	@echo "make flat-gds   flat GDS of the top with the slices' layout merged in"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC)"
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

# Flat GDS, the top with each slice's own layout
PYTHON_EXE ?= python3
flat-gds:
	mkdir -p build/flat
	$(PYTHON_EXE) scripts/merge_gds.py --top $(call results,top)/6_final.gds \
		--block pdcp_slice=$(call results,slice)/6_final.gds --out build/flat/pdcp_top_flat.gds

# Flat timing across both levels, from the sign-off runs' netlists and
# extracted parasitics, and the targets that the sign-off does not measure
SIGNOFF_OUT ?= build/signoff
FLAT_WORK ?= build/flat
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/pdcp_slice/layout/final.v
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/pdcp_slice/parasitics/{corner}.spef
FLAT_TOP ?= --top-netlist $(SIGNOFF_OUT)/pdcp_top/layout/final.v --top-spef '$(SIGNOFF_OUT)/pdcp_top/parasitics/{corner}.spef'
TARGETS_TOP_ODB ?= $(call results,top)/6_final.odb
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
	python3 scripts/collect_views.py --out build/views

# Continuous integration
# The function checks run beside the flow, each with its own thread count,
# one level after the other. The top's function checks also read the
# slice's views, so they wait for the slice's part of the flow. Each part
# prints its own time.
CI_FLOW_THREADS ?= 8
CI_GATE_THREADS ?= 3
CI_SLICE_STAGE ?= final
CI_SLICE_ABSTRACT ?= 6_final
CI_TOP_STAGE ?= eco
ci_gate_stage = $(if $(filter final,$(1)),6_final,$(if $(filter route eco,$(1)),5_route,$(if $(filter cts,$(1)),4_cts,3_place)))
ci_flow_env = NUM_CORES=$(CI_FLOW_THREADS)
ci_gate = OPENROAD_EXE=$(LAYOUT_EXE) python3 scripts/flow_gate.py --threads $(CI_GATE_THREADS)
ci_start = @mkdir -p build/ci && date +%s > build/ci/$@.start && echo "$@: started"
ci_done = @echo "$@: done in $$(( $$(date +%s) - $$(cat build/ci/$@.start) )) s"

ci:
	$(ci_start)
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-flow ci-function
	$(MAKE) --no-print-directory ci-early ci-checks
	$(ci_done)
	@echo "ci: 4 passed, 0 failed"

ci-function: ci-function-slice ci-function-top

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
	$(ci_gate) --level top --stage $(call ci_gate_stage,$(CI_TOP_STAGE))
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
	scripts/check_floorplan.py --level slice --def $(call results,slice)/3_place.def \
		--config flow/slice/config.mk --config build/flow/slice/plan/pdcp_slice.mk
	scripts/check_floorplan.py --level top --def $(call results,top)/3_place.def \
		--config flow/top/config.mk --config build/flow/top/plan/pdcp_top.mk \
		--lef $(call results,slice)/pdcp_slice.lef
	$(ci_done)

# Sign-off from a clean build: every level, the sign-off command at each, then
# the project's own checks on the results. Every step runs, and the target
# fails at the end if any of them failed.
signoff:
	rm -rf build/flow build/signoff build/flat build/gatesim build/views
	$(MAKE) views
	status=0; \
	for step in "signoff run signoff/pdcp_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pdcp_slice" \
	  "signoff run signoff/pdcp_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pdcp_top" \
	  "$(MAKE) flat-timing" "$(MAKE) scan-shift-slice scan-shift-top" "$(MAKE) sim-gate-latency" \
	  "$(MAKE) sim-4state sim-4state-gate" "$(MAKE) targets"; do \
	  echo "signoff: $$step"; $$step || { status=1; echo "signoff: failed: $$step"; }; \
	done; exit $$status

clean:
	rm -rf build/flow build/sim build/ci build/signoff build/views
