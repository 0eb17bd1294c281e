name,figure,value
ncm,bench_agc_latency_cycles,12
ncm,bench_core_period_ps,11111
ncm,bench_eq_cycles,148
ncm,bench_eq_symbols,148
ncm,bench_sch_search_cycles,15950
ncm,bench_sch_taps,8
ncm,cell_area_um2,559199
ncm,core_area_um2,5.0661e+06
ncm,die_area_um2,5.26826e+06
ncm,eq_cycles_per_symbol,1
ncm,excepted_endpoints,413
ncm,exceptions,19
ncm,hold_slack_ns,0.11536
ncm,max_delays_ns,14.651
ncm,multicycles,3
ncm,period_ns,11.111
ncm,power_mw,31.9471
ncm,sch_search_cycles_16_taps,7975
ncm,setup_slack_ns,0.10871
ncm,synth_cells,51857
ncm,timed_endpoints,34756
ncm,wire_length_um,2.41017e+06
ncm_eco1,bench_agc_latency_cycles,12
ncm_eco1,bench_eq_cycles,148
ncm_eco1,bench_eq_symbols,148
ncm_eco1,bench_sch_search_cycles,15950
ncm_eco1,bench_sch_taps,8
ncm_eco1,cell_area_um2,536769
ncm_eco1,core_area_um2,5.0661e+06
ncm_eco1,die_area_um2,5.26826e+06
ncm_eco1,eq_cycles_per_symbol,1
ncm_eco1,excepted_endpoints,178
ncm_eco1,exceptions,18
ncm_eco1,hold_slack_ns,0.07489
ncm_eco1,max_delays_ns,13.333
ncm_eco1,multicycles,3
ncm_eco1,period_ns,13.333
ncm_eco1,power_mw,44.8766
ncm_eco1,sch_search_cycles_16_taps,7975
ncm_eco1,setup_slack_ns,0.188116
ncm_eco1,synth_cells,49788
ncm_eco1,timed_endpoints,34553
ncm_eco1,wire_length_um,2.29026e+06
