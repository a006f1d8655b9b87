# ECO change window cases

CHANGED := ../../../scripts/changed_windows.py
WORK := ../../../build/tests/changed_windows

.PHONY: all same moved pins

all: same moved pins
	@echo "changed_windows cases: 3 passed, 0 failed"

# The same layout holds no change
same:
	@mkdir -p $(WORK)
	python3 $(CHANGED) --before before.def --after before.def --die 0 0 30 20 | tee $(WORK)/same.log
	grep -q "0 of 6 windows hold a change" $(WORK)/same.log

# Cell b and the wire to it moved up by 10 um: the old and new places, and
# the windows that both wires cross, hold a change
moved:
	@mkdir -p $(WORK)
	python3 $(CHANGED) --before before.def --after after.def --die 0 0 30 20 --out $(WORK)/moved.json | tee $(WORK)/moved.log
	grep -q "1 components and 1 nets differ" $(WORK)/moved.log
	grep -q "6 of 6 windows hold a change" $(WORK)/moved.log

# A change outside the components and nets cannot be placed, so the script fails
pins:
	@mkdir -p $(WORK)
	@status=0; python3 $(CHANGED) --before before.def --after pins_moved.def --die 0 0 30 20 \
		> $(WORK)/pins.log 2>&1 || status=$$?; cat $(WORK)/pins.log; \
	grep -q "FAIL the DEFs differ outside" $(WORK)/pins.log && test $$status -ne 0 && echo "case pins: failed as it must"
