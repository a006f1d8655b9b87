# Flow gate cases

GATE := ../../../scripts/flow_gate.py
WORK ?= ../../../build/tests/flow_gate
# The figures in place.rpt are those that the open OpenROAD build gives on
# good.def, so the cases read the layout with it.
OPENROAD ?= openroad
CASE := --level slice --pending pending --openroad $(OPENROAD)

.PHONY: all good bad routed disagree nospef partial show-bad

all: good bad routed disagree nospef partial

# The setup miss is on the case's own pending list, so the gate passes with
# that one failure. place.rpt stands for the flow's own report and agrees
# with the gate.
good:
	$(GATE) $(CASE) --stage 3_place --def good.def --sdc good.sdc --report place.rpt --work $(WORK)/good

# The SRAM reaches past the die's right edge and one constraint names a
# missing port. The gate must fail, on those two items.
bad:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 3_place --def bad.def --sdc bad.sdc --report place.rpt \
	  --work $(WORK)/bad > $(WORK)/bad.out
	cat $(WORK)/bad.out
	grep -q "^macros: FAIL" $(WORK)/bad.out
	grep -q "^unmatched: FAIL" $(WORK)/bad.out

# Judged as routed, the same layout has no wires, and drc.rpt holds one
# short, so both routing items must fail.
routed:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 5_route --def good.def --sdc good.sdc --drc-report drc.rpt \
	  --spef partial.spef --report place.rpt --work $(WORK)/routed > $(WORK)/routed.out
	cat $(WORK)/routed.out
	grep -q "^unrouted: FAIL" $(WORK)/routed.out
	grep -q "^drc: FAIL" $(WORK)/routed.out

# drifted.rpt gives a worst slack 8 ps better than the gate measures, past
# the gate's tolerance.
disagree:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 3_place --def good.def --sdc good.sdc --report drifted.rpt \
	  --work $(WORK)/disagree > $(WORK)/disagree.out
	cat $(WORK)/disagree.out
	grep -q "^agreement: FAIL" $(WORK)/disagree.out
	grep -q "^    setup: gate -370.05 ps, flow -362.05 ps, off by -8.00 ps" $(WORK)/disagree.out

# A routed stage with no SPEF cannot be timed, so the timing items fail.
nospef:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 6_final --def good.def --sdc good.sdc --drc-report drc_clean.rpt \
	  --report place.rpt --work $(WORK)/nospef > $(WORK)/nospef.out
	cat $(WORK)/nospef.out
	grep -q "^parasitics: FAIL, no SPEF given" $(WORK)/nospef.out
	grep -q "^setup: FAIL, not timed" $(WORK)/nospef.out
	grep -q "^agreement: FAIL, not timed" $(WORK)/nospef.out

# partial.spef holds the wire of a_in alone, so the nets that it leaves out
# must fail the parasitics item.
partial:
	mkdir -p $(WORK)
	! $(GATE) $(CASE) --stage 6_final --def good.def --sdc good.sdc --drc-report drc_clean.rpt \
	  --spef partial.spef --report place.rpt --work $(WORK)/partial > $(WORK)/partial.out
	cat $(WORK)/partial.out
	grep -q "^parasitics: FAIL, .*partial.spef, 4 driven nets without parasitics" $(WORK)/partial.out

show-bad:
	$(GATE) $(CASE) --stage 3_place --def bad.def --sdc bad.sdc --report place.rpt --work $(WORK)/bad
