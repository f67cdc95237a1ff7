name,figure,value
dscd,bench_cycles,11867
dscd,bench_idle_end_ns,5843.3
dscd,bench_idle_start_ns,843.3
dscd,bench_mpixel_s,271.8
dscd,bench_workload_end_ns,308052
dscd,bench_workload_start_ns,157362
dscd,cell_area_um2,880128
dscd,core_area_um2,7.11624e+06
dscd,die_area_um2,7.23102e+06
dscd,excepted_endpoints,1788
dscd,exceptions,20
dscd,hold_slack_ns,0.167067
dscd,max_delays_ns,22.698
dscd,period_ns,12.698
dscd,power_mw,193.871
dscd,setup_slack_ns,0.91416
dscd,synth_cells,56519
dscd,timed_endpoints,69685
dscd,wire_length_um,3.83576e+06
