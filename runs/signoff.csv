name,figure,value
jrp,bench_cycles_per_job,4
jrp,bench_full_window_cycles_per_job,4
jrp,bench_hit_latency_cycles,9
jrp,bench_long_table_read_cycles_per_job,6.288
jrp,cell_area_um2,1.35275e+06
jrp,core_area_um2,3.23446e+06
jrp,die_area_um2,3.3159e+06
jrp,excepted_endpoints,3938
jrp,exceptions,10
jrp,hold_slack_ns,0.032833
jrp,max_delays_ns,51.25
jrp,period_ns,6.25
jrp,power_mw,58.999
jrp,setup_slack_ns,0.029781
jrp,synth_cells,47708
jrp,timed_endpoints,53694
jrp,wire_length_um,5.00763e+06
jrp_credit_eco,bench_cycles_per_job,4
jrp_credit_eco,bench_full_window_cycles_per_job,4
jrp_credit_eco,bench_hit_latency_cycles,9
jrp_credit_eco,bench_long_table_read_cycles_per_job,6.197
jrp_credit_eco,cell_area_um2,1.30418e+06
jrp_credit_eco,core_area_um2,3.23446e+06
jrp_credit_eco,die_area_um2,3.3159e+06
jrp_credit_eco,excepted_endpoints,3904
jrp_credit_eco,exceptions,10
jrp_credit_eco,hold_slack_ns,0.031603
jrp_credit_eco,max_delays_ns,52.142
jrp_credit_eco,period_ns,7.142
jrp_credit_eco,power_mw,71.2246
jrp_credit_eco,setup_slack_ns,0.019904
jrp_credit_eco,synth_cells,43966
jrp_credit_eco,timed_endpoints,53097
jrp_credit_eco,wire_length_um,4.79709e+06
