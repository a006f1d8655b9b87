# Four-state simulation

POPPY ?= poppy
SIM4_BUILD ?= build/sim4
SIM4_TESTS ?= latency events resets axil
SIM4_SEED ?= 1

.PHONY: sim-4state

# Run a few bench tests in the four-state simulator. The bench fails a run
# when a control output is unknown once reset has acted.
sim-4state:
	@mkdir -p $(SIM4_BUILD)
	@period=$$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])"); \
	files=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"); \
	passed=0; failed=0; \
	for test in $(SIM4_TESTS); do \
	  echo "sim-4state: $$test"; \
	  $(POPPY) sim -f rtl/pdcp_top_models.f -f rtl/pdcp_top.f $$files --top pdcp_tb --seed $(SIM4_SEED) \
	    +test=$$test +period_ns=$$period > $(SIM4_BUILD)/$$test.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(SIM4_BUILD)/$$test.log | grep -v '^ *$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "sim-4state: $$test failed (exit $$status)"; tail -5 $(SIM4_BUILD)/$$test.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
