name,figure,value
tfp_partition,bench_fit_cycles,115
tfp_partition,cell_area_um2,565873
tfp_partition,core_area_um2,1.33504e+06
tfp_partition,die_area_um2,1.35481e+06
tfp_partition,excepted_endpoints,0
tfp_partition,exceptions,4
tfp_partition,hold_slack_ns,0.029497
tfp_partition,period_ns,8.333
tfp_partition,power_mw,26.2223
tfp_partition,setup_slack_ns,0.048077
tfp_partition,synth_cells,34595
tfp_partition,timed_endpoints,14397
tfp_partition,wire_length_um,1.66342e+06
tfp_top,bench_fit_cycles,115
tfp_top,cell_area_um2,728788
tfp_top,core_area_um2,8.71238e+06
tfp_top,die_area_um2,8.76358e+06
tfp_top,excepted_endpoints,2770
tfp_top,exceptions,21
tfp_top,hold_slack_ns,0.052962
tfp_top,max_delays_ns,8.333
tfp_top,period_ns,8.333
tfp_top,power_mw,128.902
tfp_top,setup_slack_ns,0.595906
tfp_top,synth_cells,26576
tfp_top,timed_endpoints,27034
tfp_top,wire_length_um,2.70522e+06
