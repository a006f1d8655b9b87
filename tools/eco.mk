# Functional ECO of the routed top

eco1_results = $(FLOW_WORK)/top/results/asap7/pdcp_top/eco1
ECO1_SRC_ABS = $(flow_root)/build/eco1/src

# Synthesize the patched RTL with the top's own script and settings. The
# netlist is the reference of the ECO's equivalence check, and the ECO takes
# the cells of its new registers from it.
.PHONY: eco1-synth
eco1-synth:
	$(call run_stage,top,eco1_synth,$(addprefix $(ECO1_SRC_ABS)/,$(call rtl_files,rtl/pdcp_top.f)) \
		$(flow_root)/constraints/pdcp_top.sdc $(flow_root)/tools/synth.tcl $(flow_root)/flow/top/config.mk $(slice_abstract),\
		$(eco1_results)/1_2_yosys.v,\
		$(call orfs,top) -f $(flow_mk) FLOW_VARIANT=eco1 PROJECT_ROOT=$(ECO1_SRC_ABS) \
		SDC_FILE=$(flow_root)/constraints/pdcp_top.sdc gatesyn-netlist)
