# weta-PDCP slice limits
kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.9524
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Slice outline at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22850
