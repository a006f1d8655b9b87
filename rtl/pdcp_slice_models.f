rtl/sram_models/fakeram_256x128.sv
rtl/sram_models/fakeram_256x64.sv
rtl/sram_models/fakeram7_256x32.sv
rtl/sram_models/fakeram7_64x256.sv
