# Four-state and gate-level simulation

ifndef flow_root
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

POPPY ?= poppy
SIM4_BUILD ?= build/sim4
SIM4_TESTS ?= latency events resets axil
SIM4_SEED ?= 1
SIM4_DESIGN ?= -f rtl/pdcp_top_models.f -f rtl/pdcp_top.f

SIM_DESIGN_JSON ?= design.json
sim_period = $$(python3 -c "import json; print(json.load(open('$(SIM_DESIGN_JSON)'))['clocks'][0]['period_ns'])")
sim_bench = $$(python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN_JSON)'))['bench']['files']))")

.PHONY: sim-4state sim-4state-gate

# Run bench tests in the four-state simulator, $(1) being the design's files
# and options and $(2) the log folder. The bench fails a run when a control
# output is unknown once reset has acted.
define sim4_runs
	@mkdir -p $(2)
	@period=$(sim_period); files=$(sim_bench); \
	passed=0; failed=0; \
	for test in $(SIM4_TESTS); do \
	  echo "$@: $$test"; \
	  $(POPPY) sim $(1) $$files --top pdcp_tb --seed $(SIM4_SEED) \
	    +test=$$test +period_ns=$$period > $(2)/$$test.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- \|^poppy: warning' $(2)/$$test.log | grep -v '^ *$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$test failed (exit $$status)"; \
	    grep -m 3 "unknown" $(2)/$$test.log; tail -3 $(2)/$$test.log; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
endef

sim-4state:
	$(call sim4_runs,$(SIM4_DESIGN),$(SIM4_BUILD))

# Gate-level simulation

GATESIM_BUILD ?= build/gatesim
GATESIM_THREADS ?= 3
GATESIM_SEED ?= 1
NUM_SLICES ?= 6
GATESIM_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_SLICE_NETLIST ?= $(call results,slice)/6_final.v

# The top's newest stage, until it is routed
GATESIM_TOP_RESULTS ?= $(call results,top)
gatesim_top_stages := 6_final 5_route 4_cts
GATESIM_TOP_STAGE ?= $(firstword $(foreach stage,$(gatesim_top_stages),\
	$(if $(wildcard $(GATESIM_TOP_RESULTS)/$(stage).odb),$(stage))))

gatesim_cells := $(GATESIM_BUILD)/cells/asap7_cells.v
gatesim_models := $(GATESIM_BUILD)/cells/models.f
gatesim_slice := $(GATESIM_BUILD)/netlists/pdcp_slice.v
gatesim_top := $(GATESIM_BUILD)/netlists/pdcp_top.v

# Simulate in four states, with the cells' specify blocks left out
GATESIM_POPPY = $(POPPY) sim -nospecify --threads $(GATESIM_THREADS) -f $(gatesim_models)

.PHONY: gatesim-models gatesim-netlists scan-shift scan-shift-slice scan-shift-top sim-gate-latency

# Copy the kit's cell models for each threshold voltage, with the project's
# clock gate and SRAM models beside them
gatesim-models:
	@mkdir -p $(GATESIM_BUILD)/cells
	python3 scripts/gate_cells.py --models $(GATESIM_CELL_MODELS) --out $(gatesim_cells) \
	  --skip ICGx1_ASAP7_75t_R
	ls $(abspath $(gatesim_cells) $(wildcard rtl/sim_models/*.sv rtl/sram_models/*.sv)) > $(gatesim_models)

# Copy the slice's routed netlist, and write the top's from its newest stage
gatesim-netlists:
	@mkdir -p $(GATESIM_BUILD)/netlists
	@test -f $(GATESIM_SLICE_NETLIST) || { echo "$@: no slice netlist $(GATESIM_SLICE_NETLIST)"; exit 1; }
	@test -n "$(GATESIM_TOP_STAGE)" || { echo "$@: the top has no stage from 4_cts on"; exit 1; }
	cp $(GATESIM_SLICE_NETLIST) $(gatesim_slice)
	@echo "$@: the top's $(GATESIM_TOP_STAGE) with the slice's 6_final"
	if [ "$(GATESIM_TOP_STAGE)" = 6_final ] && [ -f $(GATESIM_TOP_RESULTS)/6_final.v ]; then \
	  cp $(GATESIM_TOP_RESULTS)/6_final.v $(gatesim_top); \
	else \
	  echo "read_db $(GATESIM_TOP_RESULTS)/$(GATESIM_TOP_STAGE).odb" > $(GATESIM_BUILD)/netlists/write_top.tcl; \
	  echo "write_verilog $(abspath $(gatesim_top))" >> $(GATESIM_BUILD)/netlists/write_top.tcl; \
	  $(LAYOUT_EXE) -exit $(GATESIM_BUILD)/netlists/write_top.tcl; \
	fi

# Shift through every chain of top $(1), which has $(2) chains, in netlists $(3),
# and keep the results in folder $(4)
define scan_shift_run
	python3 scripts/scan_shift.py prepare --top $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
	  --seed $(GATESIM_SEED) --out $(GATESIM_BUILD)/$(4)
	rm -f $(GATESIM_BUILD)/$(4)/sim.log $(GATESIM_BUILD)/$(4)/sim.status
	$(GATESIM_POPPY) -f $(GATESIM_BUILD)/$(4)/files.f --top scan_shift_tb 2>&1 \
	  | tee $(GATESIM_BUILD)/$(4)/sim.log | grep -v warning; \
	  echo $${PIPESTATUS[0]} > $(GATESIM_BUILD)/$(4)/sim.status
	python3 scripts/scan_shift.py verdict --out $(GATESIM_BUILD)/$(4)
endef

scan-shift-slice: gatesim-models gatesim-netlists
	$(call scan_shift_run,pdcp_slice,4,$(gatesim_slice),scan_slice)

scan-shift-top: gatesim-models gatesim-netlists
	$(call scan_shift_run,pdcp_top,$(shell echo $$((4 * $(NUM_SLICES) + 4))),$(gatesim_top) $(gatesim_slice),scan_top)

# Take any netlist, for the test cases
SCAN_SHIFT_TOP ?= pdcp_slice
SCAN_SHIFT_CHAINS ?= 4
SCAN_SHIFT_NETLISTS ?= $(gatesim_slice)
SCAN_SHIFT_FOLDER ?= scan_case

scan-shift: gatesim-models
	$(call scan_shift_run,$(SCAN_SHIFT_TOP),$(SCAN_SHIFT_CHAINS),$(SCAN_SHIFT_NETLISTS),$(SCAN_SHIFT_FOLDER))

# Run the bench's latency test on the RTL and on the flat netlist, each with
# the acknowledgment monitor beside it, and compare their figures
gatesim_latency := $(GATESIM_BUILD)/latency
gatesim_monitor := tb/pdcp_ack_monitor.sv --top pdcp_tb --top pdcp_ack_monitor --seed $(GATESIM_SEED) +test=latency

sim-gate-latency: gatesim-models gatesim-netlists
	@mkdir -p $(gatesim_latency)
	python3 scripts/gate_latency.py probes --netlist $(gatesim_top) --netlist $(gatesim_slice) \
	  --out $(gatesim_latency)/pdcp_ack_probes.svh
	rm -f $(gatesim_latency)/*.log $(gatesim_latency)/*.status
	@echo "$@: RTL"
	$(POPPY) sim --threads $(GATESIM_THREADS) $(SIM4_DESIGN) $(sim_bench) $(gatesim_monitor) \
	  +period_ns=$(sim_period) > $(gatesim_latency)/rtl.log 2>&1; echo $$? > $(gatesim_latency)/rtl.status
	@echo "$@: flat netlist, top $(GATESIM_TOP_STAGE)"
	$(GATESIM_POPPY) $(gatesim_top) $(gatesim_slice) $(sim_bench) -D PDCP_ACK_PROBES -I $(gatesim_latency) \
	  $(gatesim_monitor) +period_ns=$(sim_period) > $(gatesim_latency)/netlist.log 2>&1; \
	  echo $$? > $(gatesim_latency)/netlist.status
	python3 scripts/gate_latency.py verdict --reference $(gatesim_latency)/rtl.log \
	  --netlist-log $(gatesim_latency)/netlist.log --slices $(NUM_SLICES)

# Repeat the four-state runs on the flat netlist, from unknown flops and SRAMs
SIM4_GATE_NETLISTS ?= $(gatesim_top) $(gatesim_slice)
SIM4_GATE_BUILD ?= $(GATESIM_BUILD)/sim4

sim-4state-gate: gatesim-models gatesim-netlists
	$(call sim4_runs,-nospecify --threads $(GATESIM_THREADS) -f $(gatesim_models) $(SIM4_GATE_NETLISTS),$(SIM4_GATE_BUILD))
