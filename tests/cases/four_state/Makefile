# Four-state cases

ROOT := ../../..
WORK := build/gatesim/tests/four_state

.PHONY: all undriven undriven-gate

all: undriven undriven-gate

# A copy of the top leaves axil_rvalid unconnected, so the port floats. The
# four-state run must fail on it once the AXI4-Lite reset has acted.
undriven:
	cd $(ROOT) && mkdir -p $(WORK) && \
	  sed 's/\.axil_rvalid *(axil_rvalid),/.axil_rvalid (),/' rtl/pdcp_top.sv > $(WORK)/pdcp_top.sv && \
	  ! cmp -s rtl/pdcp_top.sv $(WORK)/pdcp_top.sv && \
	  sed 's|^rtl/pdcp_top.sv$$|$(WORK)/pdcp_top.sv|' rtl/pdcp_top.f > $(WORK)/pdcp_top.f && \
	  grep -q "^$(WORK)/pdcp_top.sv$$" $(WORK)/pdcp_top.f
	cd $(ROOT) && ! $(MAKE) --no-print-directory sim-4state SIM4_TESTS=axil SIM4_BUILD=$(WORK)/logs \
	  SIM4_DESIGN="-f rtl/pdcp_top_models.f -f $(WORK)/pdcp_top.f" > $(WORK)/undriven.out 2>&1
	cd $(ROOT) && cat $(WORK)/undriven.out
	cd $(ROOT) && grep -q "control output of the AXI4-Lite port is unknown.*rvalid x" $(WORK)/logs/axil.log
	cd $(ROOT) && grep -q "^sim-4state: FAIL" $(WORK)/undriven.out

# A copy of the top's netlist feeds the output buffer of axil_rvalid with an
# unknown, and the same run on the flat netlist must fail.
undriven-gate:
	cd $(ROOT) && $(MAKE) --no-print-directory gatesim-netlists
	cd $(ROOT) && mkdir -p $(WORK) && \
	  perl -0pe 's/\(\.A\([^)]*\),(\s+\.Y\(axil_rvalid\)\))/(.A(1\x27bx),$$1/' \
	    build/gatesim/netlists/pdcp_top.v > $(WORK)/pdcp_top_gate.v && \
	  ! cmp -s build/gatesim/netlists/pdcp_top.v $(WORK)/pdcp_top_gate.v
	cd $(ROOT) && ! $(MAKE) --no-print-directory sim-4state-gate SIM4_TESTS=axil SIM4_GATE_BUILD=$(WORK)/gate_logs \
	  SIM4_GATE_NETLISTS="$(WORK)/pdcp_top_gate.v build/gatesim/netlists/pdcp_slice.v" > $(WORK)/undriven_gate.out 2>&1
	cd $(ROOT) && grep "^sim-4state-gate\|BENCH FAIL" $(WORK)/undriven_gate.out
	cd $(ROOT) && grep -q "control output of the AXI4-Lite port is unknown.*rvalid x" $(WORK)/gate_logs/axil.log
	cd $(ROOT) && grep -q "^sim-4state-gate: FAIL" $(WORK)/undriven_gate.out
