name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,8803.3
dscd,bench_idle_start_ns,3803.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,310340
dscd,bench_workload_start_ns,159642
dscd,cell_area_um2,867866
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1788
dscd,exceptions,20
dscd,hold_slack_ns,0.169935
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,192.327
dscd,setup_slack_ns,1.05696
dscd,synth_cells,56519
dscd,timed_endpoints,69685
dscd,wire_length_um,3.73904e+06
