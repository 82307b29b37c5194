name,figure,value
tme_bank,bench_cycles,22743
tme_bank,bench_insert_permille,225
tme_bank,bench_lookup_permille,903
tme_bank,cell_area_um2,8795.75
tme_bank,core_area_um2,32714.7
tme_bank,die_area_um2,33501.8
tme_bank,excepted_endpoints,0
tme_bank,exceptions,1
tme_bank,hold_slack_ns,0.009928
tme_bank,period_ns,1
tme_bank,power_mw,61.282
tme_bank,setup_slack_ns,0.033785
tme_bank,synth_cells,42968
tme_bank,timed_endpoints,63297
tme_bank,wire_length_um,716251
tme_bank_eco1,bench_cycles,21534
tme_bank_eco1,bench_insert_permille,236
tme_bank_eco1,bench_lookup_permille,952
tme_bank_eco1,cell_area_um2,8772.42
tme_bank_eco1,core_area_um2,32640.5
tme_bank_eco1,die_area_um2,33426.7
tme_bank_eco1,excepted_endpoints,0
tme_bank_eco1,exceptions,1
tme_bank_eco1,hold_slack_ns,0.009873
tme_bank_eco1,period_ns,1
tme_bank_eco1,power_mw,61.0739
tme_bank_eco1,setup_slack_ns,0.041621
tme_bank_eco1,synth_cells,42886
tme_bank_eco1,timed_endpoints,51152
tme_bank_eco1,wire_length_um,710579
tme_delivery,bench_cycles,3048
tme_delivery,bench_flit_permille,1000
tme_delivery,bench_record_permille,1000
tme_delivery,bench_verdict_permille,1000
tme_delivery,bench_write_permille,1000
tme_delivery,cell_area_um2,7058.53
tme_delivery,core_area_um2,24278.1
tme_delivery,die_area_um2,24957.2
tme_delivery,excepted_endpoints,0
tme_delivery,exceptions,1
tme_delivery,hold_slack_ns,0.011428
tme_delivery,period_ns,1
tme_delivery,power_mw,54.2929
tme_delivery,setup_slack_ns,0.018027
tme_delivery,synth_cells,30514
tme_delivery,timed_endpoints,63890
tme_delivery,wire_length_um,529189
tme_top,bench_flit_permille,1000
tme_top,bench_latency_cycles,11
tme_top,bench_match_permille,1000
tme_top,bench_post_permille,250
tme_top,bench_window_end_ns,4905
tme_top,bench_window_start_ns,3905
tme_top,cell_area_um2,11362.4
tme_top,core_area_um2,207201
tme_top,die_area_um2,207201
tme_top,excepted_endpoints,3590
tme_top,exceptions,8
tme_top,hold_slack_ns,0.00746
tme_top,max_delays_ns,11
tme_top,period_ns,1
tme_top,power_mw,336.232
tme_top,setup_slack_ns,0.043593
tme_top,synth_cells,49642
tme_top,timed_endpoints,88442
tme_top,wire_length_um,1.29709e+06
tme_top_eco1,bench_flit_permille,1000
tme_top_eco1,bench_latency_cycles,11
tme_top_eco1,bench_match_permille,1000
tme_top_eco1,bench_post_permille,250
tme_top_eco1,bench_window_end_ns,4905
tme_top_eco1,bench_window_start_ns,3905
tme_top_eco1,cell_area_um2,10908.2
tme_top_eco1,core_area_um2,206880
tme_top_eco1,die_area_um2,206880
tme_top_eco1,excepted_endpoints,1886
tme_top_eco1,exceptions,8
tme_top_eco1,hold_slack_ns,0.00908
tme_top_eco1,max_delays_ns,11
tme_top_eco1,period_ns,1
tme_top_eco1,power_mw,333.518
tme_top_eco1,setup_slack_ns,0.044434
tme_top_eco1,synth_cells,48421
tme_top_eco1,timed_endpoints,72338
tme_top_eco1,wire_length_um,1.31991e+06
