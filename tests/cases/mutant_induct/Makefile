# Mutant induction cases: the proof of survivor 93 holds, and the same
# script fails on a change at the same site that is not equivalent

INDUCT := ../../../scripts/mutant_induct.sh
WORK := ../../../build/tests/mutant_induct

.PHONY: all survivor wrong

all: survivor wrong
	@echo "mutant_induct cases: 2 passed, 0 failed"

survivor:
	$(INDUCT) m93 $(WORK)

wrong:
	@mkdir -p $(WORK)
	@status=0; $(INDUCT) m93-wrong $(WORK) > $(WORK).wrong.log 2>&1 || status=$$?; cat $(WORK).wrong.log; \
	grep -q "m93-wrong NOT PROVED" $(WORK).wrong.log && test $$status -eq 1 && echo "case wrong: failed as it must"
