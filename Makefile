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

.PHONY: help sim slice top levels flat-gds flat-timing targets views picture signoff ci ci-function ci-flow ci-early ci-checks clean

help:
	@echo "make sim        testbench on the RTL, every run of tb/runs.txt"
	@echo "make model      protocol models (outside CI)"
	@echo "make slice      slice flow to GDS and its abstract"
	@echo "make top        top flow to GDS, on the slice's abstract"
	@echo "make flat-gds   flat GDS of the top with the slices' layout merged in"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC)"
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

# Flat GDS, the top with each slice's own layout
PYTHON_EXE ?= python3
flat-gds:
	mkdir -p build/flat
	$(PYTHON_EXE) scripts/merge_gds.py --top $(call results,top)/6_final.gds \
		--block pdcp_slice=$(call results,slice)/6_final.gds --out build/flat/pdcp_top_flat.gds

# Floorplan picture for the README, from the routed top and the floorplan plan
picture:
	$(PYTHON_EXE) scripts/floorplan_picture.py --top-def $(call results,top)/6_final.def \
		--plan $(FLOW_WORK)/top/plan/pdcp_top.tcl --slice-lef $(call results,slice)/pdcp_slice.lef \
		--slice-def $(call results,slice)/6_final.def --macro-lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--out doc/images/top_floorplan.png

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
ci: ci-flow ci-function ci-early ci-checks
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run signoff/pdcp_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/pdcp_slice.function
	signoff run signoff/pdcp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/pdcp_top.function

ci-flow:
	$(MAKE) $(CI_SLICE_STAGE)-slice def-slice
	OPENROAD_EXE=$(LAYOUT_EXE) python3 scripts/flow_gate.py --level slice
	$(MAKE) equiv-slice
	$(MAKE) abstract-slice ABSTRACT_SOURCE=$(CI_SLICE_ABSTRACT)
	$(MAKE) $(CI_TOP_STAGE)-top def-top
	$(MAKE) equiv-top
	OPENROAD_EXE=$(LAYOUT_EXE) python3 scripts/flow_gate.py --level top

ci-early:
	signoff run signoff/pdcp_slice.toml --early $(call results,slice)/3_place.def -j $(SIGNOFF_JOBS) --out build/ci/pdcp_slice.early
	signoff run signoff/pdcp_top.toml --early $(call results,top)/3_place.def -j $(SIGNOFF_JOBS) --out build/ci/pdcp_top.early

ci-checks:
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
	scripts/check_floorplan.py --level slice --cells-only --def $(call results,slice)/6_final.def \
		--config flow/slice/config.mk
	scripts/check_floorplan.py --level top --cells-only --def $(call results,top)/6_final.def \
		--config flow/top/config.mk --lef $(call results,slice)/pdcp_slice.lef

# Stages that CI reaches at each level, until the level first routes
CI_SLICE_STAGE ?= final
CI_SLICE_ABSTRACT ?= 6_final
CI_TOP_STAGE ?= cts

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
