# Flow gate cases

GATE := ../../../scripts/flow_gate.py
WORK ?= ../../../build/tests/flow_gate
CASE := --level slice --report place.rpt --pending pending

.PHONY: all good bad routed show-bad

all: good bad routed

# The setup miss in place.rpt is on the case's own pending list, so the
# gate passes with that one failure.
good:
	$(GATE) $(CASE) --stage 3_place --def good.def --sdc good.sdc --work $(WORK)/good

# The SRAM reaches past the die's right edge and one constraint names a
# missing port. The gate must fail, on those two items.
bad:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 3_place --def bad.def --sdc bad.sdc --work $(WORK)/bad > $(WORK)/bad.out
	cat $(WORK)/bad.out
	grep -q "^macros: FAIL" $(WORK)/bad.out
	grep -q "^unmatched: FAIL" $(WORK)/bad.out

# Judged as routed, the same layout has no wires, and drc.rpt holds one
# short, so both routing items must fail.
routed:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 5_route --def good.def --sdc good.sdc --drc-report drc.rpt \
	  --work $(WORK)/routed > $(WORK)/routed.out
	cat $(WORK)/routed.out
	grep -q "^unrouted: FAIL" $(WORK)/routed.out
	grep -q "^drc: FAIL" $(WORK)/routed.out

show-bad:
	$(GATE) $(CASE) --stage 3_place --def bad.def --sdc bad.sdc --work $(WORK)/bad
