# Bench runs against mutant survivors

ROOT := ../../..
WORK := build/tests/bench_mutants
THREADS ?= 3
BENCH := tb/pdcp_ref_model.sv tb/pdcp_agents.sv tb/pdcp_tb.sv

# Case number, then the run that must fail on it. Every variable starts at all ones, as in the
# sign-off's mutant runs, which decides case 6.
CASES := 1:fill 2:fill 3:resets 4:fill 5:fill 6:timers 7:fill 8:fill 9:fill 10:axil 11:latency

.PHONY: all build

all: build
	@cd $(ROOT) && failed=0; \
	for entry in $(CASES); do \
	  number=$${entry%%:*}; test=$${entry#*:}; \
	  echo "bench_mutants: case $$number, test $$test"; \
	  $(WORK)/obj/Vpdcp_tb +test=$$test +bad_case=$$number +verilator+rand+reset+1 +period_ns=0.9524 > $(WORK)/case$$number.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(WORK)/case$$number.log; then \
	    grep -m 1 "^BENCH FAIL" $(WORK)/case$$number.log; \
	  else \
	    echo "bench_mutants: case $$number was not caught"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench_mutants: PASS"; else echo "bench_mutants: FAIL"; exit 1; fi

# Build the bench once on a copy of the RTL that holds every case
build:
	cd $(ROOT) && python3 tests/cases/bench_mutants/mutate.py . $(WORK)/rtl
	cd $(ROOT) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --output-split 20000 --output-split-cfuncs 1000 \
	  --top-module pdcp_tb -Mdir $(WORK)/obj -f $(WORK)/rtl/pdcp_top_models.f -f $(WORK)/rtl/pdcp_top.f \
	  $(BENCH) > $(WORK)/build.log 2>&1 || { tail -20 $(WORK)/build.log; exit 1; }
	@echo "bench_mutants: built $(WORK)/obj/Vpdcp_tb"
