tb/pdcp_ref_model.sv
tb/pdcp_agents.sv
tb/pdcp_tb.sv
tb/pdcp_axil_skew_probe.sv
