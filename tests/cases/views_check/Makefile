# Views check cases

CHECK := ../../../scripts/views_check.py

.PHONY: all good off missing nosupply misnamed

all: good off missing nosupply misnamed
	@echo "views check cases: 5 passed, 0 failed"

# Run the check on a scratch copy of the small block's views, with one view
# replaced by a bad one where the case names it.
# $(1) view to replace and its bad copy, $(2) report, $(3) exit status that the case needs, $(4) line that its log must hold
define expect
	@test -n "$(LAYOUT_EXE)" || { echo "case $@: set LAYOUT_EXE to the layout tool"; exit 1; }
	@scratch=$$(mktemp -d); cp -r views $$scratch/views; \
	if [ -n "$(1)" ]; then cp bad/$(word 2,$(1)) $$scratch/views/$(word 1,$(1)); fi; \
	status=0; \
	python3 $(CHECK) --views $$scratch/views --report $(2) --modes func --macro-libs \
	  --out $$scratch/out --layout-exe $(LAYOUT_EXE) > $$scratch/log 2>&1 || status=$$?; \
	grep -v "^  views_check: read" $$scratch/log; \
	test $$status -eq $(3) && grep -q "$(4)" $$scratch/log; result=$$?; rm -rf $$scratch; \
	if [ $$result -eq 0 ]; then echo "case $@: exit $$status as required"; else echo "case $@: exit $$status, not as required"; fi; \
	exit $$result
endef

# Views that load and time as the report says
good:
	$(call expect,,report.json,0,PASS pdcp_top)

# The report's fast-corner hold slack stands 20 ps from the views'
off:
	$(call expect,,bad/report_off.json,1,FAIL func fast hold)

# The report has no fast-corner hold slack
missing:
	$(call expect,,bad/report_missing.json,2,no figure hold_slack_func_FF_ns)

# The LEF gives the supply pins on M9 only
nosupply:
	$(call expect,pdcp_top.lef pdcp_top_no_m8.lef,report.json,1,FAIL no power pin on M8)

# The slow-corner SDC names an input that the block does not have
misnamed:
	$(call expect,sdc/pdcp_top_func_slow.sdc pdcp_top_func_slow_misnamed.sdc,report.json,2,while reading SDC)
