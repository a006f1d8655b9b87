rtl/pdcp_slice_first16.sv
rtl/pdcp_slice_picker.sv
rtl/pdcp_slice_pool.sv
rtl/pdcp_slice_entries.sv
rtl/pdcp_slice_wheel.sv
rtl/pdcp_slice_ingress.sv
rtl/pdcp_slice_reader.sv
rtl/pdcp_slice_freewalk.sv
rtl/pdcp_sram_256x128.sv
rtl/pdcp_sram_256x64.sv
rtl/pdcp_sram_256x32.sv
rtl/pdcp_sram_64x256.sv
rtl/pdcp_slice.sv
