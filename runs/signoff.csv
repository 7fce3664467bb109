name,figure,value
tfp_partition,bench_fit_cycles,115
tfp_partition,cell_area_um2,567083
tfp_partition,core_area_um2,1.33504e+06
tfp_partition,die_area_um2,1.35481e+06
tfp_partition,excepted_endpoints,0
tfp_partition,exceptions,4
tfp_partition,hold_slack_ns,0.040747
tfp_partition,period_ns,8.333
tfp_partition,power_mw,26.8515
tfp_partition,setup_slack_ns,0.177229
tfp_partition,synth_cells,34368
tfp_partition,timed_endpoints,14297
tfp_partition,wire_length_um,1.79148e+06
tfp_top,bench_fit_cycles,115
tfp_top,cell_area_um2,723708
tfp_top,core_area_um2,8.71238e+06
tfp_top,die_area_um2,8.76358e+06
tfp_top,excepted_endpoints,2782
tfp_top,exceptions,21
tfp_top,hold_slack_ns,0.033644
tfp_top,max_delays_ns,8.333
tfp_top,period_ns,8.333
tfp_top,power_mw,131.341
tfp_top,setup_slack_ns,0.302527
tfp_top,synth_cells,26890
tfp_top,timed_endpoints,27065
tfp_top,wire_length_um,2.74991e+06
