# Equivalence check targets

ifndef flow_root
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

EQCHECK ?= eqcheck
EQCHECK_WORK ?= $(flow_root)/build/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 3600
EQCHECK_STAGE ?=
# Test inputs held at 0, a level's own list
eqcheck_constants_slice := scan_en
eqcheck_constants_top := scan_en scan_mode
EQCHECK_REMOVE_PORTS ?= scan_out

# The top's ECO is proved as the top is, on its own stage and patched sources
eqcheck_constants_eco1 := $(eqcheck_constants_top)
eqcheck_clocks_eco1 = $(eqcheck_clocks_top)
eqcheck_resets_eco1 = $(eqcheck_resets_top)
eqcheck_reset_level_eco1 = $(eqcheck_reset_level_top)
design_eco1 := pdcp_top
eqcheck_flow_eco1 := top
eqcheck_results_eco1 = $(FLOW_WORK)/top/results/asap7/pdcp_top/eco1
eqcheck_root_eco1 = $(flow_root)/build/eco1/src

eqcheck_clocks_slice := clk_core
eqcheck_clocks_top := clk_core clk_axil

# The top is proved from its resets (active low), held long enough to pass
# the synchronizers and the reset pipeline.
eqcheck_resets_top := rst_core_n rst_axil_n
eqcheck_reset_level_top := 0
# The routed slice is proved from its synchronous reset (active high), since
# the repairs leave too little of its registers' logic to pair them from any
# state.
eqcheck_resets_slice := rst_core
eqcheck_reset_level_slice := 1
EQCHECK_RESET_CYCLES ?= 8

# Pick the newest stage with a database, or EQCHECK_STAGE. The chains are
# stitched in placement, so before it the synthesis netlist is taken.
eqcheck_stages := 6_final 5_route 4_cts 3_place
eqcheck_stage = $(or $(EQCHECK_STAGE),$(firstword $(foreach stage,$(eqcheck_stages),\
	$(if $(wildcard $(call eqcheck_results,$(1))/$(stage).odb),$(stage)))),1_synth)
eqcheck_results = $(or $(eqcheck_results_$(1)),$(call results,$(1)))
eqcheck_root = $(or $(eqcheck_root_$(1)),$(flow_root))

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# folder is named by its real path. The inputs go one folder below it.
eqcheck_folder = $(realpath $(dir $(abspath $(EQCHECK_WORK))))/$(notdir $(EQCHECK_WORK))/$(1)

eqcheck_sources = $(filter-out %.f,$(call rtl_files,rtl/$(design_$(1)).f))

# Quote each word for the job file, or give each the value $(2)
eqcheck_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]
eqcheck_map = {$(subst ~,$(space),$(subst $(space),$(comma)$(space),$(addsuffix :~$(2),$(1))))}
empty :=
space := $(empty) $(empty)
comma := ,

define eqcheck_rules
.PHONY: eqcheck-$(1)
eqcheck-$(1): stage = $$(call eqcheck_stage,$(1))
eqcheck-$(1): folder = $$(call eqcheck_folder,$(1))
eqcheck-$(1):
	@test -n "$$(realpath $$(dir $$(abspath $$(EQCHECK_WORK))))" || \
	  { echo "eqcheck-$(1): the parent of $$(EQCHECK_WORK) does not exist"; exit 1; }
	@echo "eqcheck-$(1): $$(stage) of $(design_$(1)) against the RTL, in $$(folder)"
	rm -rf $$(folder)
	mkdir -p $$(folder)/in

# Take the flow's libraries, black boxes and parameters
	$$(call orfs,$(or $(eqcheck_flow_$(1)),$(1))) print-LIB_FILES print-SYNTH_BLACKBOXES print-SYNTH_PARAMETERS \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)$$$$/\1='\2'/p" > $$(folder)/flow.vars

# Write the netlist of the stage, without the cells that have no logic
	if [ "$$(stage)" = 1_synth ]; then \
	  cp $(call eqcheck_results,$(1))/1_2_yosys.v $$(folder)/flow.v; \
	elif [ "$$(stage)" = 6_final ] && [ -f $(call eqcheck_results,$(1))/6_final.v ]; then \
	  cp $(call eqcheck_results,$(1))/6_final.v $$(folder)/flow.v; \
	else \
	  printf '%s\n' \
	    'read_db $(call eqcheck_results,$(1))/$$(stage).odb' \
	    'set physical {}' \
	    'foreach library [[ord::get_db] getLibs] {' \
	    '  foreach master [$$$$library getMasters] {' \
	    '    set kinds [lmap pin [$$$$master getMTerms] {$$$$pin getSigType}]' \
	    '    if {![llength [lsearch -all -inline -not -regexp $$$$kinds {^(POWER|GROUND)$$$$}]]} {' \
	    '      lappend physical [$$$$master getName]' \
	    '    }' \
	    '  }' \
	    '}' \
	    'write_verilog -remove_cells $$$$physical $$(folder)/flow.v' \
	    > $$(folder)/write_netlist.tcl; \
	  $(LAYPNR) -exit -no_init -threads $(EQCHECK_THREADS) $$(folder)/write_netlist.tcl \
	    > $$(folder)/write_netlist.log 2>&1 || { tail -20 $$(folder)/write_netlist.log; exit 1; }; \
	fi

# Take the scan outputs off a copy of the netlist, and keep their nets
# as wires, since a block's scan output may drive one directly
	perl -0pe '$$(foreach port,$(EQCHECK_REMOVE_PORTS),\
	  s{^(module\s+\S+\s*\()(.*?)(\);)}{$$$$1 . join(",\n    ", grep { $$$$_ ne "$$(port)" } map { s/^\s+|\s+$$$$//gr } split(/,/, $$$$2)) . $$$$3}sme;)' \
	  $$(folder)/flow.v \
	  | perl -pe 's/^(\s*)output(\s+(\[[^\]]*\]\s*)?($$(subst $$(space),|,$(EQCHECK_REMOVE_PORTS)));)/$$$$1wire$$$$2/' \
	  > $$(folder)/in/net.v

# Write the reference from the RTL, with the hardened blocks as boxes
	. $$(folder)/flow.vars; \
	$(GATESYN) ref --top $(design_$(1)) --threads $(EQCHECK_THREADS) \
	  $$$$(for file in $$$$LIB_FILES; do echo --lib $$$$file; done) \
	  $$$$(for module in $$$$SYNTH_BLACKBOXES; do echo --blackbox $$$$module; done) \
	  $$$$(for parameter in $$$$SYNTH_PARAMETERS; do echo -G $$$$parameter; done) \
	  $$(addprefix --remove-port ,$(EQCHECK_REMOVE_PORTS)) \
	  --findings $$(folder)/in/ref.findings -o $$(folder)/in/ref.v \
	  $$(addprefix $(call eqcheck_root,$(1))/,$$(call eqcheck_sources,$(1))) > $$(folder)/ref.log 2>&1 \
	  || { tail -20 $$(folder)/ref.log; exit 1; }

# Write the job. Where the reference holds an x (an index past the end of
# an array, say), the netlist may give any value there.
	. $$(folder)/flow.vars; \
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $$(folder)/in/ref.findings && golden_x=dont_care; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(design_$(1))'"; \
	  echo "verilog_design2_top: '$(design_$(1))'"; \
	  echo "liberty_files: [$$$$(for file in $$$$LIB_FILES; do printf "'%s', " $$$$file; done | sed 's/, $$$$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$$$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eqcheck_list,$(eqcheck_clocks_$(1)))"; \
	  $(if $(word 2,$(eqcheck_clocks_$(1))),echo "control_rule: off";) \
	  echo "constants: $(call eqcheck_map,$(eqcheck_constants_$(1)),0)"; \
	  $(if $(eqcheck_resets_$(1)),echo "reset: $(call eqcheck_map,$(eqcheck_resets_$(1)),$(eqcheck_reset_level_$(1)))";) \
	  $(if $(eqcheck_resets_$(1)),echo "reset_cycles: $(EQCHECK_RESET_CYCLES)";) \
	  $(if $(eqcheck_resets_$(1)),echo "unset_registers: chosen_after_reset";) \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$(folder)/job.yaml

# Prove it; only exit 0 passes
	cd $$(folder) || exit 1; \
	start=$$$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	grep -h "Verdict:" run.log || tail -20 run.log; \
	echo "eqcheck-$(1): $$(stage) exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
endef

$(foreach level,$(flow_levels) eco1,$(eval $(call eqcheck_rules,$(level))))

# Names that the top Makefile uses
.PHONY: equiv-slice equiv-top equiv-eco1
equiv-slice: eqcheck-slice
equiv-top: eqcheck-top
equiv-eco1: eqcheck-eco1
