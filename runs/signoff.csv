name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,8803.3
dscd,bench_idle_start_ns,3803.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,310340
dscd,bench_workload_start_ns,159642
dscd,cell_area_um2,888268
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1824
dscd,exceptions,20
dscd,hold_slack_ns,0.1667
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,194.804
dscd,setup_slack_ns,1.48551
dscd,synth_cells,58118
dscd,timed_endpoints,69703
dscd,wire_length_um,3.8399e+06
dscd90,bench_cycles,11867
dscd90,bench_idle_end_ns,8803.3
dscd90,bench_idle_start_ns,3803.3
dscd90,bench_mpixel_s,310.6
dscd90,bench_workload_end_ns,272148
dscd90,bench_workload_start_ns,140282
dscd90,cell_area_um2,888268
dscd90,core_area_um2,7.11624e+06
dscd90,die_area_um2,7.23102e+06
dscd90,excepted_endpoints,1824
dscd90,exceptions,20
dscd90,hold_slack_ns,0.1667
dscd90,max_delays_ns,21.111
dscd90,period_ns,11.111
dscd90,power_mw,211.707
dscd90,setup_slack_ns,0.374696
dscd90,synth_cells,58118
dscd90,timed_endpoints,69703
dscd90,wire_length_um,3.8399e+06
dscd90_compact,bench_cycles,11867
dscd90_compact,bench_idle_end_ns,8803.3
dscd90_compact,bench_idle_start_ns,3803.3
dscd90_compact,bench_mpixel_s,310.6
dscd90_compact,bench_workload_end_ns,272148
dscd90_compact,bench_workload_start_ns,140282
dscd90_compact,cell_area_um2,872029
dscd90_compact,core_area_um2,5.40908e+06
dscd90_compact,die_area_um2,5.50923e+06
dscd90_compact,excepted_endpoints,1824
dscd90_compact,exceptions,20
dscd90_compact,hold_slack_ns,0.115404
dscd90_compact,max_delays_ns,21.111
dscd90_compact,period_ns,11.111
dscd90_compact,power_mw,214.068
dscd90_compact,setup_slack_ns,0.24562
dscd90_compact,synth_cells,58118
dscd90_compact,timed_endpoints,69703
dscd90_compact,wire_length_um,4.13329e+06
dscd_compact,bench_cycles,11867
dscd_compact,bench_idle_end_ns,8803.3
dscd_compact,bench_idle_start_ns,3803.3
dscd_compact,bench_mpixel_s,271.8
dscd_compact,bench_workload_end_ns,310340
dscd_compact,bench_workload_start_ns,159642
dscd_compact,cell_area_um2,872029
dscd_compact,core_area_um2,5.40908e+06
dscd_compact,die_area_um2,5.50923e+06
dscd_compact,excepted_endpoints,1824
dscd_compact,exceptions,20
dscd_compact,hold_slack_ns,0.115404
dscd_compact,max_delays_ns,22.698
dscd_compact,period_ns,12.698
dscd_compact,power_mw,196.868
dscd_compact,setup_slack_ns,1.78462
dscd_compact,synth_cells,58118
dscd_compact,timed_endpoints,69703
dscd_compact,wire_length_um,4.13329e+06
