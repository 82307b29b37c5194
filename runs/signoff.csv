name,figure,value
tme_bank,bench_flit_permille,1000
tme_bank,bench_latency_cycles,11
tme_bank,bench_match_permille,1000
tme_bank,bench_post_permille,250
tme_bank,bench_window_end_ns,1869
tme_bank,bench_window_start_ns,869
tme_bank,cell_area_um2,8935.41
tme_bank,core_area_um2,33159.8
tme_bank,die_area_um2,33952.5
tme_bank,excepted_endpoints,0
tme_bank,exceptions,1
tme_bank,hold_slack_ns,0.009839
tme_bank,period_ns,1
tme_bank,power_mw,64.9329
tme_bank,setup_slack_ns,0.04827
tme_bank,synth_cells,51499
tme_bank,timed_endpoints,45584
tme_bank,wire_length_um,692873
tme_delivery,bench_flit_permille,1000
tme_delivery,bench_latency_cycles,11
tme_delivery,bench_match_permille,1000
tme_delivery,bench_post_permille,250
tme_delivery,bench_window_end_ns,1869
tme_delivery,bench_window_start_ns,869
tme_delivery,cell_area_um2,8391.04
tme_delivery,core_area_um2,26808.8
tme_delivery,die_area_um2,27525.2
tme_delivery,excepted_endpoints,0
tme_delivery,exceptions,1
tme_delivery,hold_slack_ns,0.011152
tme_delivery,period_ns,1
tme_delivery,power_mw,59.983
tme_delivery,setup_slack_ns,0.029772
tme_delivery,synth_cells,43971
tme_delivery,timed_endpoints,51744
tme_delivery,wire_length_um,562786
tme_top,bench_flit_permille,1000
tme_top,bench_latency_cycles,11
tme_top,bench_match_permille,1000
tme_top,bench_post_permille,250
tme_top,bench_window_end_ns,1869
tme_top,bench_window_start_ns,869
tme_top,cell_area_um2,10737.3
tme_top,core_area_um2,209127
tme_top,die_area_um2,209127
tme_top,excepted_endpoints,1882
tme_top,exceptions,8
tme_top,hold_slack_ns,0.010328
tme_top,max_delays_ns,11
tme_top,period_ns,1
tme_top,power_mw,368.255
tme_top,setup_slack_ns,0.030055
tme_top,synth_cells,53361
tme_top,timed_endpoints,63672
tme_top,wire_length_um,1.25901e+06
