name,figure,value
lsu_slice,bench_hit_latency_cycles,14
lsu_slice,bench_line_rate_pct,95
lsu_slice,bench_sustained_end_ns,3999
lsu_slice,bench_sustained_start_ns,1496
lsu_slice,cell_area_um2,4138.15
lsu_slice,core_area_um2,13702.4
lsu_slice,die_area_um2,14123.7
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,1
lsu_slice,hold_slack_ns,0.001085
lsu_slice,period_ns,1
lsu_slice,power_mw,58.8363
lsu_slice,setup_slack_ns,0.007572
lsu_slice,synth_cells,19658
lsu_slice,timed_endpoints,23878
lsu_slice,wire_length_um,274403
pessac_lsu,hold_slack_ns,-0.026238
pessac_lsu,period_ns,1
pessac_lsu,setup_slack_ns,-0.127931
pessac_lsu,wire_length_um,1.25106e+06
