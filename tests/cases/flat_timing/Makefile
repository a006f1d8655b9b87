# Flat timing check cases

SCRIPT := ../../../scripts/flat_timing.tcl
SLICE := FLAT_SLICE_NETLIST=pdcp_slice.v FLAT_SLICE_SPEF=pdcp_slice.spef FLAT_SDC=pdcp_top.sdc FLAT_SLICES=2 \
	FLAT_MODE=func FLAT_CORNER=slow

.PHONY: all good missing unannotated setup skew

all: good missing unannotated setup skew
	@echo "flat timing cases: 5 passed, 0 failed"

# Run the script in a session of its own, with reports in a scratch folder.
# $(1) settings, $(2) exit status that the case needs, $(3) line that its log must hold
define expect
	@test -n "$(LAYOUT_EXE)" || { echo "case $@: set LAYOUT_EXE to the layout tool"; exit 1; }
	@reports=$$(mktemp -d); status=0; \
	env $(SLICE) $(1) FLAT_REPORT_DIR=$$reports $(LAYOUT_EXE) -exit -no_init -threads 1 $(SCRIPT) \
	  > $$reports/log 2>&1 || status=$$?; \
	grep "^flat_timing\|^  " $$reports/log; \
	test $$status -eq $(2) && grep -q "$(3)" $$reports/log; result=$$?; rm -rf $$reports; \
	if [ $$result -eq 0 ]; then echo "case $@: exit $$status as required"; else echo "case $@: exit $$status, not as required"; fi; \
	exit $$result
endef

# Two slices that meet every limit
good:
	$(call expect,FLAT_TOP_NETLIST=pdcp_top.v FLAT_TOP_SPEF=pdcp_top.spef,0,func_slow PASS)

# The top's SPEF is not there
missing:
	$(call expect,FLAT_TOP_NETLIST=pdcp_top.v FLAT_TOP_SPEF=pdcp_top_routed.spef,2,missing file)

# The top's SPEF lacks the net that feeds the capture flop
unannotated:
	$(call expect,FLAT_TOP_NETLIST=pdcp_top.v FLAT_TOP_SPEF=pdcp_top_missing.spef,2,loaded nets have no parasitics)

# A 100-ps clock that no path meets
setup:
	$(call expect,CASE_PERIOD=100 FLAT_TOP_NETLIST=pdcp_top.v FLAT_TOP_SPEF=pdcp_top.spef,1,FAIL setup slack)

# The second slice's clock comes through ten buffers
skew:
	$(call expect,FLAT_TOP_NETLIST=pdcp_top_skewed.v FLAT_TOP_SPEF=pdcp_top_skewed.spef,1,FAIL clk_core hub-to-slice offset)
