name,figure,value
gbb_corr,bench_block_cycles,4303
gbb_corr,bench_cycles,1.2423e+06
gbb_corr,bench_fit_window_cycles,2199
gbb_corr,bench_l1_read_latency_cycles,7
gbb_corr,bench_l5_read_latency_cycles,7
gbb_corr,bench_record_window_cycles,2310
gbb_corr,cell_area_um2,393302
gbb_corr,core_area_um2,590732
gbb_corr,die_area_um2,614508
gbb_corr,excepted_endpoints,0
gbb_corr,exceptions,2
gbb_corr,hold_slack_ns,0.073766
gbb_corr,period_ns,8.333
gbb_corr,power_mw,11.9273
gbb_corr,setup_slack_ns,0.693835
gbb_corr,synth_cells,19852
gbb_corr,timed_endpoints,12068
gbb_corr,wire_length_um,1.01019e+06
