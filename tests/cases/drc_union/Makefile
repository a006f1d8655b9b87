# DRC window union cases

UNION := ../../../scripts/drc_union.py
PYTHON_EXE ?= python3
WORK := ../../../build/tests/drc_union

.PHONY: all case covered partial failed carried counted

all: covered partial failed carried counted
	@echo "drc_union cases: 5 passed, 0 failed"

case:
	$(PYTHON_EXE) make_case.py $(WORK)

# Two passing draws that hold every window
covered: case
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_a $(WORK)/draw_b \
		| tee $(WORK)/covered.log
	grep -q "6 of 6 windows in a passing draw, 0 in none" $(WORK)/covered.log

# One draw leaves three windows out
partial: case
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_a | tee $(WORK)/partial.log
	grep -q "3 of 6 windows in a passing draw, 3 in none" $(WORK)/partial.log

# A draw whose DRC check failed must fail the count
failed: case
	@status=0; $(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_a \
		$(WORK)/draw_failed > $(WORK)/failed.log 2>&1 || status=$$?; cat $(WORK)/failed.log; \
	grep -q "FAIL .*draw_failed: its DRC check is fail" $(WORK)/failed.log && test $$status -ne 0 \
		&& echo "case failed: failed as it must"

# Draw a on an earlier layout, in which window (0, 0) changed since: its other
# two windows count, with draw b's three
carried: case
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_a --out $(WORK)/earlier.json
	echo '{"windows": 6, "changed": [[0, 0]]}' > $(WORK)/changed.json
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_b \
		--earlier $(WORK)/earlier.json --changed $(WORK)/changed.json | tee $(WORK)/carried.log
	grep -q "5 of 6 windows in a passing draw, 1 in none" $(WORK)/carried.log

# Draw a counted before, draw b from its files
counted: case
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --draw $(WORK)/draw_a --out $(WORK)/counted_a.json
	$(PYTHON_EXE) $(UNION) --gds $(WORK)/die.gds --top case_top --counted $(WORK)/counted_a.json \
		--draw $(WORK)/draw_b | tee $(WORK)/counted.log
	grep -q "6 of 6 windows in a passing draw, 0 in none" $(WORK)/counted.log
