name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,8803.3
dscd,bench_idle_start_ns,3803.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,310340
dscd,bench_workload_start_ns,159642
dscd,cell_area_um2,881367
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1788
dscd,exceptions,20
dscd,hold_slack_ns,0.175185
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,192.775
dscd,setup_slack_ns,1.28181
dscd,synth_cells,58209
dscd,timed_endpoints,69693
dscd,wire_length_um,3.7494e+06
dscd90,bench_cycles,11867
dscd90,bench_idle_end_ns,8803.3
dscd90,bench_idle_start_ns,3803.3
dscd90,bench_mpixel_s,310.6
dscd90,bench_workload_end_ns,272148
dscd90,bench_workload_start_ns,140282
dscd90,cell_area_um2,881367
dscd90,core_area_um2,7.11624e+06
dscd90,die_area_um2,7.23102e+06
dscd90,excepted_endpoints,1788
dscd90,exceptions,20
dscd90,hold_slack_ns,0.175185
dscd90,max_delays_ns,21.111
dscd90,period_ns,11.111
dscd90,power_mw,209.41
dscd90,setup_slack_ns,0.522529
dscd90,synth_cells,58209
dscd90,timed_endpoints,69693
dscd90,wire_length_um,3.7494e+06
dscd90_eco,bench_cycles,11867
dscd90_eco,bench_idle_end_ns,8803.3
dscd90_eco,bench_idle_start_ns,3803.3
dscd90_eco,bench_mpixel_s,310.6
dscd90_eco,bench_workload_end_ns,272148
dscd90_eco,bench_workload_start_ns,140282
dscd90_eco,cell_area_um2,875112
dscd90_eco,core_area_um2,7.11624e+06
dscd90_eco,die_area_um2,7.23102e+06
dscd90_eco,excepted_endpoints,1788
dscd90_eco,exceptions,20
dscd90_eco,hold_slack_ns,0.167057
dscd90_eco,max_delays_ns,21.111
dscd90_eco,period_ns,11.111
dscd90_eco,power_mw,209.221
dscd90_eco,setup_slack_ns,0.507795
dscd90_eco,synth_cells,58209
dscd90_eco,timed_endpoints,69693
dscd90_eco,wire_length_um,3.83831e+06
dscd_eco,bench_cycles,11867
dscd_eco,bench_idle_end_ns,8803.3
dscd_eco,bench_idle_start_ns,3803.3
dscd_eco,bench_mpixel_s,271.8
dscd_eco,bench_workload_end_ns,310340
dscd_eco,bench_workload_start_ns,159642
dscd_eco,cell_area_um2,875112
dscd_eco,core_area_um2,7.11624e+06
dscd_eco,die_area_um2,7.23102e+06
dscd_eco,excepted_endpoints,1788
dscd_eco,exceptions,20
dscd_eco,hold_slack_ns,0.167057
dscd_eco,max_delays_ns,22.698
dscd_eco,period_ns,12.698
dscd_eco,power_mw,192.61
dscd_eco,setup_slack_ns,0.715072
dscd_eco,synth_cells,58209
dscd_eco,timed_endpoints,69693
dscd_eco,wire_length_um,3.83831e+06
