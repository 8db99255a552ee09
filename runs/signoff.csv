name,figure,value
gbb_corr,bench_block_cycles,4303
gbb_corr,bench_cycles,1.24351e+06
gbb_corr,bench_fit_window_cycles,3245
gbb_corr,bench_l1_read_latency_cycles,7
gbb_corr,bench_l5_read_latency_cycles,7
gbb_corr,bench_record_window_cycles,3340
gbb_corr,cell_area_um2,392536
gbb_corr,core_area_um2,590732
gbb_corr,die_area_um2,614508
gbb_corr,excepted_endpoints,0
gbb_corr,exceptions,2
gbb_corr,hold_slack_ns,0.068712
gbb_corr,period_ns,8.333
gbb_corr,power_mw,11.8854
gbb_corr,setup_slack_ns,0.218526
gbb_corr,synth_cells,19852
gbb_corr,timed_endpoints,12068
gbb_corr,wire_length_um,1.00773e+06
havre_gbb,bench_block_cycles,4303
havre_gbb,bench_cycles,1.24351e+06
havre_gbb,bench_fit_window_cycles,3245
havre_gbb,bench_l1_read_latency_cycles,7
havre_gbb,bench_l5_read_latency_cycles,7
havre_gbb,bench_record_window_cycles,3340
havre_gbb,cell_area_um2,1.11439e+06
havre_gbb,core_area_um2,4.4504e+06
havre_gbb,die_area_um2,8.07999e+06
havre_gbb,excepted_endpoints,6102
havre_gbb,exceptions,18
havre_gbb,hold_slack_ns,0.048485
havre_gbb,max_delays_ns,8
havre_gbb,multicycles,2
havre_gbb,period_ns,8.333
havre_gbb,power_mw,71.703
havre_gbb,read_latency_mismatch,0
havre_gbb,setup_slack_ns,0.067693
havre_gbb,synth_cells,95967
havre_gbb,timed_endpoints,34640
havre_gbb,wire_length_um,3.90935e+06
