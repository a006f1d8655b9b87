# Scan shift cases

ROOT := ../../..
WORK := build/gatesim/tests/scan_shift
NETLIST ?= build/flow/slice/results/asap7/pdcp_slice/base/6_final.v
CORRUPT := python3 tests/cases/scan_shift/corrupt_netlist.py --netlist $(NETLIST)
SHIFT := $(MAKE) --no-print-directory scan-shift SCAN_SHIFT_TOP=pdcp_slice SCAN_SHIFT_CHAINS=4

.PHONY: all si-elsewhere se-low

all: si-elsewhere se-low

# One flop's SI joins the net that feeds a flop of another chain. The trace
# must find a flop that two chains share and flops that no chain reaches.
si-elsewhere:
	cd $(ROOT) && mkdir -p $(WORK) && $(CORRUPT) --fault si-elsewhere --out $(WORK)/si_elsewhere.v
	cd $(ROOT) && ! $(SHIFT) SCAN_SHIFT_NETLISTS=$(WORK)/si_elsewhere.v SCAN_SHIFT_FOLDER=tests/scan_shift/si_elsewhere \
	  > $(WORK)/si_elsewhere.out 2>&1
	cd $(ROOT) && grep "^scan_shift: netlist:\|^SCAN SHIFT" $(WORK)/si_elsewhere.out
	cd $(ROOT) && grep -q "^scan_shift: netlist: chain [0-9]*: .* is already on chain" $(WORK)/si_elsewhere.out
	cd $(ROOT) && grep -q "^scan_shift: netlist: [0-9]* scan flops are on no chain" $(WORK)/si_elsewhere.out
	cd $(ROOT) && grep -q "^SCAN SHIFT FAIL" $(WORK)/si_elsewhere.out

# One flop's scan enable is tied low. The chains trace as before, so only the
# simulation can see that the flop captures its D pin while the chain shifts.
se-low:
	cd $(ROOT) && mkdir -p $(WORK) && $(CORRUPT) --fault se-low --out $(WORK)/se_low.v
	cd $(ROOT) && ! $(SHIFT) SCAN_SHIFT_NETLISTS=$(WORK)/se_low.v SCAN_SHIFT_FOLDER=tests/scan_shift/se_low \
	  > $(WORK)/se_low.out 2>&1
	cd $(ROOT) && grep "^scan_shift: chain [0-9]*: .*wrong\|^scan_shift: chain [0-9]* position\|^SCAN SHIFT" \
	  $(WORK)/se_low.out
	cd $(ROOT) && grep -q "^scan_shift: chain [0-9]*: [1-9][0-9]* of [0-9]* flops wrong" $(WORK)/se_low.out
	cd $(ROOT) && test "$$(cat build/gatesim/tests/scan_shift/se_low/sim.status)" = 0
	cd $(ROOT) && grep -q "^SCAN SHIFT FAIL" $(WORK)/se_low.out
