name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,8803.3
dscd,bench_idle_start_ns,3803.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,310340
dscd,bench_workload_start_ns,159642
dscd,cell_area_um2,868218
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1788
dscd,exceptions,20
dscd,hold_slack_ns,0.170056
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,192.204
dscd,setup_slack_ns,1.05703
dscd,synth_cells,56519
dscd,timed_endpoints,69685
dscd,wire_length_um,3.7363e+06
