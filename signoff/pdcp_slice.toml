include = "signoff/pdcp_slice.limits.toml"
design = "designs/pdcp_slice.json"

[files]
synth = "build/flow/slice/results/asap7/pdcp_slice/base/1_2_yosys.v"
def = "build/flow/slice/results/asap7/pdcp_slice/base/6_final.def"
gds = "build/flow/slice/results/asap7/pdcp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdcp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_slice.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

# Slice budget, the same in every place: inputs arrive 0.65 ns after the
# mean clock arrival, and outputs leave by 0.25 ns after it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.7024]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 9.75]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"
