name,figure,value
lsu_slice,bench_hit_latency_cycles,14
lsu_slice,bench_line_rate_pct,95
lsu_slice,cell_area_um2,4213.43
lsu_slice,core_area_um2,13702.4
lsu_slice,die_area_um2,14123.7
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,1
lsu_slice,hold_slack_ns,-0.001082
lsu_slice,period_ns,1
lsu_slice,power_mw,57.9359
lsu_slice,setup_slack_ns,-0.042591
lsu_slice,synth_cells,21161
lsu_slice,timed_endpoints,23654
lsu_slice,wire_length_um,302656
pessac_lsu,hold_slack_ns,-0.026238
pessac_lsu,period_ns,1
pessac_lsu,setup_slack_ns,-0.127931
pessac_lsu,wire_length_um,1.25106e+06
