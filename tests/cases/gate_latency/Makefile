# Gate-level latency cases

ROOT := ../../..
CASE := tests/cases/gate_latency
WORK := build/gatesim/tests/gate_latency

.PHONY: all same slow

all: same slow

# The RTL's figures against themselves
same:
	cd $(ROOT) && python3 scripts/gate_latency.py verdict --reference $(CASE)/rtl.log --netlist-log $(CASE)/rtl.log

# One start beat of slice 3 on leg A takes a cycle more, and one report on
# leg B of slice 5 takes 5 cycles, so the netlist no longer matches the RTL.
slow:
	cd $(ROOT) && mkdir -p $(WORK) && ! python3 scripts/gate_latency.py verdict --reference $(CASE)/rtl.log \
	  --netlist-log $(CASE)/netlist_slow.log > $(WORK)/slow.out
	cd $(ROOT) && cat $(WORK)/slow.out
	cd $(ROOT) && grep -q "netlist: leg A read latency differs between slices" $(WORK)/slow.out
	cd $(ROOT) && grep -q "read latencies of the netlist differ from the RTL's" $(WORK)/slow.out
	cd $(ROOT) && grep -q "acknowledgment latencies of the netlist differ from the RTL's" $(WORK)/slow.out
	cd $(ROOT) && grep -q "^GATE LATENCY FAIL" $(WORK)/slow.out
