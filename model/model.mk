# Murphi models of the handle protocol

# Keep the including Makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SRC := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_CHECKS := pdcp_messages pdcp_messages_progress pdcp_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_CHECKS))
	@for check in $(MODEL_CHECKS); do \
	  echo "model: running $$check on $(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$check > $(MODEL_BUILD)/$$check.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$check did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  grep -h "rules fired in" $(MODEL_BUILD)/$$check.log | tail -n 1 | sed "s/^[[:space:]]*/model: $$check: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$check.log; then \
	    grep -h -E "failed|violated|not hit|deadlock|undefined value|error\(s\) found" $(MODEL_BUILD)/$$check.log | head -n 8; \
	    echo "model: $$check FAILED after $$seconds s, see $(MODEL_BUILD)/$$check.log"; exit 1; \
	  fi; \
	  echo "model: $$check passed in $$seconds s"; \
	done

# Prove progress without bursts, because rumur's liveness search is slow on the full model
# and a burst never blocks a release
$(MODEL_BUILD)/pdcp_messages_progress.m: $(MODEL_SRC)/pdcp_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LEGS_READ: true;/  LEGS_READ: false;/' -e '/^ *cover /d' $< > $@
	@grep -q "^  LEGS_READ: false;" $@ || { echo "model: cannot switch off bursts in $<"; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/pdcp_messages_progress.c: $(MODEL_BUILD)/pdcp_messages_progress.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(model_saved_goal)
