include = "signoff/pdcp_top_eco1.limits.toml"
design = "designs/pdcp_top_eco1.json"
patience = 4
related_clocks = [["clk_core", "clk_axil"]]

# The patched RTL's synthesis, and the released top's layout after the ECO
[files]
synth = "build/flow/top/results/asap7/pdcp_top/eco1/1_2_yosys.v"
def = "build/flow/top/results/asap7/pdcp_top/eco1/6_final.def"
# The flat GDS, in which each slice is drawn as in its own GDS
gds = "build/flat/pdcp_top_eco1_flat.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdcp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_top.sdc"]

# The released top, which the ECO changes only by adding cells and wires
[frozen]
start = "build/flow/top/results/asap7/pdcp_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed top of release 1.1: new cells go into free sites, and no cell of the release moves"

# No cell of the release moves or goes, filler cells aside, which the check
# does not count. The ECO adds the 267 cells of the counters from the
# patched synthesis, 74 cells of the read term, a buffer beside each of the
# 15 registers that the new cells read, and the buffers and sizes that the
# repair of the new paths takes (164 in the ECO's run).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 600

# Hardened slice, with one timing view a corner
[[macro]]
name = "pdcp_slice"
lef = "build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice.lef"
gds = "build/flow/slice/results/asap7/pdcp_slice/base/6_final.gds"
lib = { slow = "build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice_slow.lib", typical = "build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice_typical.lib", fast = "build/flow/slice/results/asap7/pdcp_slice/base/pdcp_slice_fast.lib" }

# SRAMs inside the slices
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

# Port budgets in shift, as in function
[[timing.port]]
name = ["pdcp_*", "lega_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["legb_*"]
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.86]
output_ns = [0.0, 0.86]

# Scan ports carry nothing outside shift, and get a fifth of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"

# Port bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]", "lega_ack[0]", "lega_ack[1]", "lega_ack[2]", "legb_ack[0]", "legb_ack[1]", "legb_ack[2]"]
reason = "accesses are word-aligned and the protection bits are ignored; no register field lies above bit 23, so write data bits 31:24 and their strobe are unused; the acknowledgment's bits 2:0 are reserved (interface specification, sections Read legs and Registers)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins; each enters only the asynchronous clear of its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n"]
modes = ["shift"]
reason = "test modes take each reset straight from its pin past the synchronizer, and shift holds both resets high"

# Each slice counts with the power of its own whole run, SRAMs included,
# since its timing views carry no power.
[power]
mode = "func"
