name,figure,value
mle_tile,bench_cycles_per_fit,275
mle_tile,bench_fit_latency_cycles,3282
mle_tile,bench_fit_latency_spread_cycles,0
mle_tile,cell_area_um2,1.88586e+06
mle_tile,core_area_um2,2.7757e+06
mle_tile,die_area_um2,2.79779e+06
mle_tile,excepted_endpoints,5914
mle_tile,exceptions,31
mle_tile,hold_slack_ns,0.098725
mle_tile,max_delays_ns,46.45
mle_tile,period_ns,6.45
mle_tile,power_mw,125.104
mle_tile,setup_slack_ns,0
mle_tile,synth_cells,114618
mle_tile,timed_endpoints,57648
mle_tile,wire_length_um,5.79383e+06
mle_top,bench_cycles_per_fit,275
mle_top,bench_fit_latency_cycles,3282
mle_top,bench_fit_latency_spread_cycles,0
mle_top,cell_area_um2,320372
mle_top,core_area_um2,1.33702e+07
mle_top,die_area_um2,1.34344e+07
mle_top,excepted_endpoints,3054
mle_top,exceptions,17
mle_top,hold_slack_ns,0.130318
mle_top,max_delays_ns,46.45
mle_top,period_ns,6.45
mle_top,power_mw,540.914
mle_top,setup_slack_ns,0.71776
mle_top,synth_cells,9786
mle_top,timed_endpoints,18882
mle_top,wire_length_um,1.60749e+06
