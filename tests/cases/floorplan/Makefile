# Floorplan check cases

CHECK := ../../../scripts/check_floorplan.py --pending pending
LISTED := ../../../scripts/check_floorplan.py
WORK ?= ../../../build/tests/floorplan

.PHONY: all good bad barred listed show-bad

all: good bad barred listed

good:
	$(CHECK) --level slice --def slice_good.def --config slice.mk
	$(CHECK) --level top --def top_good.def --config top.mk --lef pdcp_slice_abstract.lef

# Each bad case must fail the check, so its exit status is inverted here.
bad:
	! $(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
	! $(CHECK) --level top --def top_bad.def --config top.mk --lef pdcp_slice_abstract.lef

# A hold buffer from the dont-use list must fail the routed-database check.
barred:
	! $(CHECK) --level slice --cells-only --def slice_barred.def --config slice.mk

# A miss listed in the pending list is printed with its row and does not
# fail the check; with one of the three misses unlisted it still fails.
listed:
	mkdir -p $(WORK)
	$(LISTED) --pending pending_listed --level slice --def slice_bad.def --config slice_bad.mk > $(WORK)/listed.out
	cat $(WORK)/listed.out
	grep -q "^  FAIL MAX_ROUTING_LAYER: M7 (signals on M1 to M6) (pending as floorplan-pdcp_slice:MAX_ROUTING_LAYER: " $(WORK)/listed.out
	grep -q "^check_floorplan: 23 passed, 3 failed, 3 of them listed in pending_listed" $(WORK)/listed.out
	! $(LISTED) --pending pending_partial --level slice --def slice_bad.def --config slice_bad.mk > $(WORK)/partial.out
	cat $(WORK)/partial.out
	grep -q "^check_floorplan: 23 passed, 3 failed, 2 of them listed in pending_partial" $(WORK)/partial.out

show-bad:
	$(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
