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

.PHONY: help sim slice top levels views signoff ci ci-function ci-flow ci-early ci-checks clean

help:
	@echo "make sim        testbench on the RTL, every run of tb/runs.txt"
	@echo "make model      protocol models (outside CI)"
	@echo "make slice      slice flow to GDS and its abstract"
	@echo "make top        top flow to GDS, on the slice's abstract"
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

levels: slice top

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
	scripts/check_floorplan.py --level slice --def $(call results,slice)/3_place.def \
		--config flow/slice/config.mk --config build/flow/slice/plan/pdcp_slice.mk
	scripts/check_floorplan.py --level top --def $(call results,top)/3_place.def \
		--config flow/top/config.mk --config build/flow/top/plan/pdcp_top.mk \
		--lef $(call results,slice)/pdcp_slice.lef

# Stages that CI reaches at each level, until the level first routes
CI_SLICE_STAGE ?= cts
CI_SLICE_ABSTRACT ?= 4_cts
CI_TOP_STAGE ?= cts

# Sign-off from a clean build
signoff:
	rm -rf build/flow build/signoff
	$(MAKE) levels
	signoff run signoff/pdcp_slice.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/pdcp_top.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/sim build/ci build/signoff build/views
