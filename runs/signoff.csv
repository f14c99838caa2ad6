name,figure,value
anticosti,bench_channel_msps,461.4
anticosti,bench_est_busy_cycles,25042
anticosti,bench_fit_cycles_max,1126
anticosti,cell_area_um2,745258
anticosti,core_area_um2,4.92562e+06
anticosti,die_area_um2,8.54298e+06
anticosti,excepted_endpoints,1980
anticosti,exceptions,23
anticosti,hold_slack_ns,0.071246
anticosti,max_delays_ns,37.299
anticosti,period_ns,7.299
anticosti,power_mw,107.134
anticosti,setup_slack_ns,0.05943
anticosti,synth_cells,35909
anticosti,timed_endpoints,25670
anticosti,wire_length_um,2.8732e+06
anticosti-eco,bench_channel_msps,461.4
anticosti-eco,bench_est_busy_cycles,25042
anticosti-eco,bench_fit_cycles_max,1126
anticosti-eco,cell_area_um2,745258
anticosti-eco,core_area_um2,4.92562e+06
anticosti-eco,die_area_um2,8.54298e+06
anticosti-eco,excepted_endpoints,1980
anticosti-eco,exceptions,23
anticosti-eco,hold_slack_ns,0.071246
anticosti-eco,max_delays_ns,37.299
anticosti-eco,period_ns,7.299
anticosti-eco,power_mw,107.147
anticosti-eco,setup_slack_ns,0.05943
anticosti-eco,synth_cells,35909
anticosti-eco,timed_endpoints,25670
anticosti-eco,wire_length_um,2.8732e+06
corr_lane,bench_channel_msps,461.4
corr_lane,bench_est_busy_cycles,25042
corr_lane,bench_fit_cycles_max,1126
corr_lane,cell_area_um2,350640
corr_lane,core_area_um2,733047
corr_lane,die_area_um2,747823
corr_lane,excepted_endpoints,0
corr_lane,exceptions,4
corr_lane,hold_slack_ns,0.116761
corr_lane,period_ns,7.299
corr_lane,power_mw,16.0562
corr_lane,setup_slack_ns,0.251437
corr_lane,synth_cells,19472
corr_lane,timed_endpoints,10522
corr_lane,wire_length_um,920451
corr_lane-eco,bench_channel_msps,461.4
corr_lane-eco,bench_est_busy_cycles,25042
corr_lane-eco,bench_fit_cycles_max,1126
corr_lane-eco,cell_area_um2,352157
corr_lane-eco,core_area_um2,733047
corr_lane-eco,die_area_um2,747823
corr_lane-eco,excepted_endpoints,0
corr_lane-eco,exceptions,4
corr_lane-eco,hold_slack_ns,0.115139
corr_lane-eco,period_ns,7.299
corr_lane-eco,power_mw,16.0594
corr_lane-eco,setup_slack_ns,0.082002
corr_lane-eco,synth_cells,19884
corr_lane-eco,timed_endpoints,10582
corr_lane-eco,wire_length_um,944903
