# Target check cases

TARGETS := ../../../scripts/targets.py
LAYOUT := --slice-def slice_bad.def --top-def top_bad.def --slice-lef pdcp_slice.lef --slices 2

.PHONY: all utilization channels slvt cells latency clock

all: utilization channels slvt cells latency clock
	@echo "targets cases: 6 passed, 0 failed"

# Each bad input must fail its check with the item named, and the check must
# exit non-zero, so the case passes only when both are seen.
define expect_fail
	@log=$$(mktemp); status=0; \
	$(TARGETS) $(1) > $$log 2>&1 || status=$$?; \
	cat $$log; \
	grep -q "FAIL $(2)" $$log && test $$status -ne 0; result=$$?; rm -f $$log; \
	if [ $$result -eq 0 ]; then echo "case $@: failed as it must"; else echo "case $@: the check did not fail"; fi; \
	exit $$result
endef

# Cells over 63% of the free core
utilization:
	$(call expect_fail,utilization --slice-start-def utilization_bad.def --slice-config slice.mk --lef blocks.lef,slice utilization)

# A 20-um gap between the two slices
channels:
	$(call expect_fail,channels $(LAYOUT),widest top channel)

# Half of the cells are SLVT
slvt:
	$(call expect_fail,slvt $(LAYOUT),SLVT share)

# One SRAM of each slice left unplaced
cells:
	$(call expect_fail,cells $(LAYOUT),SRAMs placed)

# Slice 1 reads in 15 cycles, and an acknowledgment takes 7 cycles to the slice state
latency:
	$(call expect_fail,latency --bench-log latency_bad.log --slices 2,read request to header or data beat)

# Insertion, skew and hub-to-slice offset over their limits
clock:
	$(call expect_fail,clock --flat-summary flat_bad.json --slices 2,hub-to-slice mean offset)
