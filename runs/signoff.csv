name,figure,value
lsu_slice,bench_hit_latency_cycles,14
lsu_slice,bench_line_rate_mix_min_pct,100
lsu_slice,bench_line_rate_pct,100
lsu_slice,bench_store_mix_rate_pct,100
lsu_slice,bench_store_rate_credits_min_pct,100
lsu_slice,bench_store_rate_pct,100
lsu_slice,bench_sustained_end_ns,3873
lsu_slice,bench_sustained_start_ns,1472
lsu_slice,cell_area_um2,4156.9
lsu_slice,core_area_um2,13702.4
lsu_slice,die_area_um2,14123.7
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,1
lsu_slice,hold_slack_ns,0.004092
lsu_slice,period_ns,1
lsu_slice,power_mw,59.4403
lsu_slice,setup_slack_ns,0.019203
lsu_slice,synth_cells,20474
lsu_slice,timed_endpoints,25974
lsu_slice,wire_length_um,310218
pessac_lsu,bench_hit_latency_cycles,14
pessac_lsu,bench_line_rate_mix_min_pct,100
pessac_lsu,bench_line_rate_pct,99
pessac_lsu,bench_store_mix_rate_pct,99
pessac_lsu,bench_store_rate_credits_min_pct,100
pessac_lsu,bench_store_rate_pct,100
pessac_lsu,bench_sustained_end_ns,3878
pessac_lsu,bench_sustained_start_ns,1472
pessac_lsu,cell_area_um2,9722.66
pessac_lsu,core_area_um2,89213.6
pessac_lsu,die_area_um2,89213.6
pessac_lsu,excepted_endpoints,308
pessac_lsu,exceptions,8
pessac_lsu,hold_slack_ns,0.005039
pessac_lsu,max_delays_ns,1
pessac_lsu,period_ns,1
pessac_lsu,power_mw,278.86
pessac_lsu,setup_slack_ns,0.00564
pessac_lsu,synth_cells,50481
pessac_lsu,timed_endpoints,62006
pessac_lsu,wire_length_um,1.11266e+06
