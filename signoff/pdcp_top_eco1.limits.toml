# weta-PDCP top-level limits, for the first ECO on the released top
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_axil"]
modes = ["func"]
period_ns = 1.9048
uncertainty_ns = [0.008, 0.030]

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

[[timing.port]]
name = ["pdcp_*", "lega_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["legb_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.86]
output_ns = [0.0, 0.86]

[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lega_beats_per_burst_cycle"
min = 1.0

[[goal]]
figure = "bench_legb_beats_per_burst_cycle"
min = 1.0

[[goal]]
figure = "bench_acks_per_offered_cycle"
min = 1.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_read_latency_slice_spread_cycles"
max = 0

# Block outline: six slices at 63% starting utilization, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 176100
