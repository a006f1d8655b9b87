name,figure,value
pdcp_slice,bench_acks_per_offered_cycle,1
pdcp_slice,bench_ingress_beats_per_cycle,1
pdcp_slice,bench_lega_beats_per_burst_cycle,1
pdcp_slice,bench_legb_beats_per_burst_cycle,1
pdcp_slice,bench_read_latency_cycles,14
pdcp_slice,bench_read_latency_slice_spread_cycles,0
pdcp_slice,cell_area_um2,6745.29
pdcp_slice,core_area_um2,22730.3
pdcp_slice,die_area_um2,22840.7
pdcp_slice,excepted_endpoints,0
pdcp_slice,exceptions,1
pdcp_slice,hold_slack_ns,0.010097
pdcp_slice,period_ns,0.9524
pdcp_slice,power_mw,71.6923
pdcp_slice,setup_slack_ns,0.027219
pdcp_slice,synth_cells,42563
pdcp_slice,timed_endpoints,33548
pdcp_slice,wire_length_um,592102
pdcp_top,bench_acks_per_offered_cycle,1
pdcp_top,bench_ingress_beats_per_cycle,1
pdcp_top,bench_lega_beats_per_burst_cycle,1
pdcp_top,bench_legb_beats_per_burst_cycle,1
pdcp_top,bench_read_latency_cycles,14
pdcp_top,bench_read_latency_slice_spread_cycles,0
pdcp_top,cell_area_um2,5671.18
pdcp_top,core_area_um2,174002
pdcp_top,die_area_um2,176024
pdcp_top,excepted_endpoints,144
pdcp_top,exceptions,5
pdcp_top,hold_slack_ns,0.010072
pdcp_top,max_delays_ns,9.16192
pdcp_top,period_ns,0.9524
pdcp_top,power_mw,453.046
pdcp_top,setup_slack_ns,0.019343
pdcp_top,synth_cells,20705
pdcp_top,timed_endpoints,28468
pdcp_top,wire_length_um,976876
pdcp_top_eco1,bench_acks_per_offered_cycle,1
pdcp_top_eco1,bench_ingress_beats_per_cycle,1
pdcp_top_eco1,bench_lega_beats_per_burst_cycle,1
pdcp_top_eco1,bench_legb_beats_per_burst_cycle,1
pdcp_top_eco1,bench_read_latency_cycles,14
pdcp_top_eco1,bench_read_latency_slice_spread_cycles,0
pdcp_top_eco1,cell_area_um2,5678.05
pdcp_top_eco1,core_area_um2,174002
pdcp_top_eco1,die_area_um2,176024
pdcp_top_eco1,excepted_endpoints,234
pdcp_top_eco1,exceptions,5
pdcp_top_eco1,hold_slack_ns,0.009837
pdcp_top_eco1,max_delays_ns,9.16192
pdcp_top_eco1,period_ns,0.9524
pdcp_top_eco1,power_mw,453.841
pdcp_top_eco1,setup_slack_ns,0.009146
pdcp_top_eco1,synth_cells,20834
pdcp_top_eco1,timed_endpoints,28468
pdcp_top_eco1,wire_length_um,972732
