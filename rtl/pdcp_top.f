-f rtl/pdcp_slice.f
rtl/pdcp_reset_sync.sv
rtl/pdcp_reset_pipe.sv
rtl/pdcp_clock_gate.sv
rtl/pdcp_hub_frame.sv
rtl/pdcp_hub_regs.sv
rtl/pdcp_axil_slave.sv
rtl/pdcp_bus_merge.sv
rtl/pdcp_bus_station.sv
rtl/pdcp_hub_free.sv
rtl/pdcp_hub_leg.sv
rtl/pdcp_hub_ingress.sv
rtl/pdcp_top.sv
