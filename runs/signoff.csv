name,figure,value
gbb_corr,bench_block_cycles,4305
gbb_corr,bench_cycles,1.2435e+06
gbb_corr,bench_fit_window_cycles,2773
gbb_corr,bench_l1_read_latency_cycles,7
gbb_corr,bench_l5_read_latency_cycles,7
gbb_corr,bench_record_window_cycles,2884
gbb_corr,cell_area_um2,432943
gbb_corr,core_area_um2,650441
gbb_corr,die_area_um2,675378
gbb_corr,excepted_endpoints,0
gbb_corr,exceptions,2
gbb_corr,hold_slack_ns,0.056265
gbb_corr,period_ns,8.333
gbb_corr,power_mw,12.8977
gbb_corr,setup_slack_ns,0.706275
gbb_corr,synth_cells,20981
gbb_corr,timed_endpoints,13664
gbb_corr,wire_length_um,1.10895e+06
