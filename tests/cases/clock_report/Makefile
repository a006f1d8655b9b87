# Clock report cases

ROOT := $(abspath ../../..)
SCRIPT := $(ROOT)/scripts/clock_report.tcl
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(ROOT)/build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
SCRATCH ?= $(ROOT)/build/tests/clock_report
SHELL := /bin/bash

# Liberty of one corner: the standard cells in three Vt and, for the top, the slice
slow_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2[12]*.lib*)))
fast_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(kind)_$(vt)_FF_nldm_2[12]*.lib*)))
SLICE_RESULTS := $(FLOW_WORK)/slice/results/asap7/pdcp_slice/base
TOP_DATABASE ?= $(FLOW_WORK)/top/results/asap7/pdcp_top/base/4_cts.odb

# Mean clock latency at the registers of the routed slice, ps (min, mean, max)
SLICE_LATENCY_slow ?= 237.6 246.7 258.7
SLICE_LATENCY_fast ?= 128.4 137.4 148.4

CASE := CLOCK_SDC=clock_case.sdc CLOCK_CORNER=slow CLOCK_LIBS="$(slow_libs)" CLOCK_RC=$(PLATFORM)/setRC.tcl \
	CLOCK_PORTS="data_in data_out"

.PHONY: all near far missing top_late_slice top

all: near far missing
	@echo "clock report cases: 3 passed, 0 failed"

# Write a case's database from its DEF
$(SCRATCH)/%.odb: %.def clock_case.tcl
	@test -n "$(LAYOUT_EXE)" || { echo "case $*: set LAYOUT_EXE to the layout tool"; exit 1; }
	@mkdir -p $(SCRATCH)
	@env FLOW_HOME=$(FLOW_HOME) CASE_DEF=$< CASE_ODB=$@ $(LAYOUT_EXE) -exit -no_init clock_case.tcl \
	  > $(SCRATCH)/$*_db.log 2>&1 || { cat $(SCRATCH)/$*_db.log; exit 1; }

# Run the report in a session of its own.
# $(1) settings, $(2) exit status that the case needs, $(3) line that its log must hold
define expect
	@test -n "$(LAYOUT_EXE)" || { echo "case $@: set LAYOUT_EXE to the layout tool"; exit 1; }
	@mkdir -p $(SCRATCH)
	@status=0; env $(1) $(LAYOUT_EXE) -exit -no_init $(SCRIPT) > $(SCRATCH)/$@.log 2>&1 || status=$$?; \
	grep "^clock report\|^clock \|^  [a-z]\|^    [a-z]" $(SCRATCH)/$@.log; \
	if test $$status -eq $(2) && grep -q "$(3)" $(SCRATCH)/$@.log; then \
	  echo "case $@: exit $$status as required"; \
	else \
	  echo "case $@: exit $$status, not as required"; exit 1; \
	fi
endef

# Three registers within 20 um of the clock port
near: $(SCRATCH)/near.odb
	$(call expect,$(CASE) CLOCK_ODB=$<,0,PASS at the slow corner)

# The last register, a port register, 640 um from the others on an unbuffered clock
far: $(SCRATCH)/far.odb
	$(call expect,$(CASE) CLOCK_ODB=$<,1,clk_core skew across both levels .* over its limit)

# No database at the path given
missing:
	$(call expect,$(CASE) CLOCK_ODB=$(SCRATCH)/absent.odb,2,FAIL.*missing)

# The top as built, with a slice said to be 200 ps slower inside than measured
top_late_slice:
	$(call expect,CLOCK_ODB=$(TOP_DATABASE) CLOCK_SDC=$(ROOT)/constraints/pdcp_top.sdc CLOCK_CORNER=slow \
	  CLOCK_LIBS="$(slow_libs) $(SLICE_RESULTS)/pdcp_slice_slow.lib" CLOCK_RC=$(PLATFORM)/setRC.tcl \
	  CLOCK_BLOCK_LATENCY="$$(cat late_slice.latency)",1,clk_core insertion .* over its limit)

# The top as built, at both corners
top:
	@test -n "$(LAYOUT_EXE)" || { echo "top: set LAYOUT_EXE to the layout tool"; exit 1; }
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(slow_libs)"; latency="$(SLICE_LATENCY_slow)"; \
	  else libs="$(fast_libs)"; latency="$(SLICE_LATENCY_fast)"; fi; \
	  env CLOCK_ODB=$(TOP_DATABASE) CLOCK_SDC=$(ROOT)/constraints/pdcp_top.sdc CLOCK_CORNER=$$corner \
	    CLOCK_LIBS="$$libs $(SLICE_RESULTS)/pdcp_slice_$$corner.lib" CLOCK_RC=$(PLATFORM)/setRC.tcl \
	    CLOCK_BLOCK_LATENCY="$$latency" $(LAYOUT_EXE) -exit -no_init $(SCRIPT) 2>&1 \
	    | grep "^clock report\|^clock \|^  [a-z]\|^    [a-z]"; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status
