# Floorplan check cases

CHECK := ../../../scripts/check_floorplan.py

.PHONY: all good bad barred show-bad

all: good bad barred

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

show-bad:
	$(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
