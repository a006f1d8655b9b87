# Bus report cases

SCRIPT := ../../../scripts/bus_report.py
VIEWS := --slice-lef pdcp_slice.lef --no-timing
TIMING := --def good.def --slice-lef pdcp_slice.lef --netlist good.def --spef good.def --slice-lib good.def \
	--layout-exe $(CURDIR)/fake_timing.sh

.PHONY: all good unparsed missing_bus no_station timing_good timing_unparsed timing_bad_line

all: good unparsed missing_bus no_station timing_good timing_unparsed
	@echo "bus report cases: 6 passed, 0 failed"

# Run the report with scratch outputs. $(1) arguments, $(2) exit status that
# the case needs, $(3) line that its log must hold
define expect
	@work=$$(mktemp -d); status=0; \
	python3 $(SCRIPT) $(1) --table $$work/table.rst --work $$work > $$work/log 2>&1 || status=$$?; \
	cat $$work/log; \
	test $$status -eq $(2) && grep -q "$(3)" $$work/log; result=$$?; rm -rf $$work; \
	if [ $$result -eq 0 ]; then echo "case $@: exit $$status as required"; else echo "case $@: exit $$status, not as required"; fi; \
	exit $$result
endef

# One slice whose buses each pass their stations
good:
	$(call expect,--def good.def $(VIEWS),0,bus_report: PASS)

# A via name that no LEF or DEF defines
unparsed:
	$(call expect,--def unparsed.def $(VIEWS),1,FAIL .*unparsed wiring token 'BOGUS45')

# The slice has no leg B acknowledgment pins
missing_bus:
	$(call expect,--def good.def --slice-lef pdcp_slice_no_ack.lef --no-timing,1,FAIL bus b_acks: no slice pin matches)

# A leg A command runs from the hub flop to the slice without its station
no_station:
	$(call expect,--def no_station.def $(VIEWS),1,FAIL bus a_commands: stations per path)

# Timing lines as the session prints them
timing_good:
	$(call expect,$(TIMING),0,bus_report: PASS)

# A timing line that the report can't read
timing_unparsed:
	FAKE_TIMING=bad $(MAKE) --no-print-directory timing_bad_line

timing_bad_line:
	$(call expect,$(TIMING),1,FAIL unparsed line in the slow log)
