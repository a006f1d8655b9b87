# Floorplan check cases

CHECK := ../../../scripts/check_floorplan.py
WORK ?= ../../../build/tests/floorplan

.PHONY: all good bad barred target show-bad

all: good bad barred target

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

# The placed slice is held to the floorplan script's target: against a
# target of 60% the good slice (63.5% placed) must fail that item, and a
# script that sets no target must fail the check's run.
target:
	mkdir -p $(WORK)
	! $(CHECK) --level slice --def slice_good.def --config slice.mk --floorplan floorplan_low.py > $(WORK)/target_low.out
	cat $(WORK)/target_low.out
	grep -q "^  FAIL placed utilization: 63.5% of the core (cells and macros), 58 to 62 around the floorplan's 60%" $(WORK)/target_low.out
	! $(CHECK) --level slice --def slice_good.def --config slice.mk --floorplan floorplan_none.py > $(WORK)/target_none.out
	cat $(WORK)/target_none.out
	grep -q "^  FAIL check ran: RuntimeError: floorplan_none.py sets no SLICE_UTILIZATION" $(WORK)/target_none.out

show-bad:
	$(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
