name,figure,value
mle_tile,bench_cycles_per_fit,275
mle_tile,bench_fit_latency_cycles,3282
mle_tile,bench_fit_latency_spread_cycles,0
mle_tile,cell_area_um2,2.2364e+06
mle_tile,core_area_um2,3.27903e+06
mle_tile,die_area_um2,3.30302e+06
mle_tile,excepted_endpoints,5830
mle_tile,exceptions,15
mle_tile,hold_slack_ns,0.101348
mle_tile,max_delays_ns,46.45
mle_tile,period_ns,6.45
mle_tile,power_mw,167.643
mle_tile,setup_slack_ns,0.253723
mle_tile,synth_cells,130840
mle_tile,timed_endpoints,71040
mle_tile,wire_length_um,6.52985e+06
mle_top,bench_cycles_per_fit,275
mle_top,bench_fit_latency_cycles,3282
mle_top,bench_fit_latency_spread_cycles,0
mle_top,cell_area_um2,317776
mle_top,core_area_um2,1.53927e+07
mle_top,die_area_um2,1.54616e+07
mle_top,excepted_endpoints,3042
mle_top,exceptions,17
mle_top,hold_slack_ns,0.123707
mle_top,max_delays_ns,46.45
mle_top,period_ns,6.45
mle_top,power_mw,709.964
mle_top,setup_slack_ns,0.564592
mle_top,synth_cells,9885
mle_top,timed_endpoints,18850
mle_top,wire_length_um,1.53743e+06
