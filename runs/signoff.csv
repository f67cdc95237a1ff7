name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,8803.3
dscd,bench_idle_start_ns,3803.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,310340
dscd,bench_workload_start_ns,159642
dscd,cell_area_um2,868394
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1788
dscd,exceptions,20
dscd,hold_slack_ns,0.144133
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,192.358
dscd,setup_slack_ns,1.68654
dscd,synth_cells,58418
dscd,timed_endpoints,69693
dscd,wire_length_um,3.73875e+06
dscd90,bench_cycles,11867
dscd90,bench_idle_end_ns,8803.3
dscd90,bench_idle_start_ns,3803.3
dscd90,bench_mpixel_s,310.6
dscd90,bench_workload_end_ns,272148
dscd90,bench_workload_start_ns,140282
dscd90,cell_area_um2,868394
dscd90,core_area_um2,7.11624e+06
dscd90,die_area_um2,7.23102e+06
dscd90,excepted_endpoints,1788
dscd90,exceptions,20
dscd90,hold_slack_ns,0.144133
dscd90,max_delays_ns,21.111
dscd90,period_ns,11.111
dscd90,power_mw,208.923
dscd90,setup_slack_ns,0.895752
dscd90,synth_cells,58418
dscd90,timed_endpoints,69693
dscd90,wire_length_um,3.73875e+06
