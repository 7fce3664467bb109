name,figure,value
tfp_partition,bench_fit_cycles,115
tfp_partition,cell_area_um2,563152
tfp_partition,core_area_um2,1.33504e+06
tfp_partition,die_area_um2,1.35481e+06
tfp_partition,excepted_endpoints,0
tfp_partition,exceptions,4
tfp_partition,hold_slack_ns,0.045239
tfp_partition,period_ns,8.333
tfp_partition,power_mw,26.2371
tfp_partition,setup_slack_ns,0.161386
tfp_partition,synth_cells,34595
tfp_partition,timed_endpoints,14397
tfp_partition,wire_length_um,1.66081e+06
tfp_top,bench_fit_cycles,115
tfp_top,cell_area_um2,725408
tfp_top,core_area_um2,8.71238e+06
tfp_top,die_area_um2,8.76358e+06
tfp_top,excepted_endpoints,2782
tfp_top,exceptions,21
tfp_top,hold_slack_ns,0.042617
tfp_top,max_delays_ns,8.333
tfp_top,period_ns,8.333
tfp_top,power_mw,129.601
tfp_top,setup_slack_ns,0.194341
tfp_top,synth_cells,26576
tfp_top,timed_endpoints,27040
tfp_top,wire_length_um,2.70429e+06
