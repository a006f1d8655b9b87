# Floorplan check cases

CHECK := ../../../scripts/check_floorplan.py

.PHONY: all good bad show-bad

all: good bad

good:
	$(CHECK) --level slice --def slice_good.def --config slice.mk
	$(CHECK) --level top --def top_good.def --config top.mk --lef pdcp_slice_abstract.lef

# Each bad case must fail the check, so its exit status is inverted here.
bad:
	! $(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
	! $(CHECK) --level top --def top_bad.def --config top.mk --lef pdcp_slice_abstract.lef

show-bad:
	$(CHECK) --level slice --def slice_bad.def --config slice_bad.mk
