name,figure,value
khdr_part,bench_copy_interval_cycles,2
khdr_part,bench_cycles,7157
khdr_part,bench_egress_idle_cycles,0
khdr_part,bench_idle_end_ns,6757
khdr_part,bench_idle_start_ns,6001
khdr_part,bench_workload_end_ns,5954
khdr_part,bench_workload_start_ns,181
khdr_part,cell_area_um2,4259.79
khdr_part,core_area_um2,17590.2
khdr_part,die_area_um2,18170.3
khdr_part,excepted_endpoints,1620
khdr_part,exceptions,10
khdr_part,hold_slack_ns,0.012364
khdr_part,max_delays_ns,10.943
khdr_part,period_ns,0.943
khdr_part,power_mw,44.7488
khdr_part,setup_slack_ns,0.043848
khdr_part,synth_cells,17121
khdr_part,timed_endpoints,27793
khdr_part,wire_length_um,220809
khdr_part_eco,bench_copy_interval_cycles,2
khdr_part_eco,bench_cycles,7157
khdr_part_eco,bench_egress_idle_cycles,0
khdr_part_eco,bench_idle_end_ns,6757
khdr_part_eco,bench_idle_start_ns,6001
khdr_part_eco,bench_workload_end_ns,5954
khdr_part_eco,bench_workload_start_ns,181
khdr_part_eco,cell_area_um2,4000.88
khdr_part_eco,core_area_um2,17590.2
khdr_part_eco,die_area_um2,18170.3
khdr_part_eco,excepted_endpoints,1588
khdr_part_eco,exceptions,10
khdr_part_eco,hold_slack_ns,0.010054
khdr_part_eco,max_delays_ns,10.943
khdr_part_eco,period_ns,0.943
khdr_part_eco,power_mw,44.5752
khdr_part_eco,setup_slack_ns,0.052493
khdr_part_eco,synth_cells,16041
khdr_part_eco,timed_endpoints,26209
khdr_part_eco,wire_length_um,212773
khdr_top,bench_copy_interval_cycles,2
khdr_top,bench_cycles,7157
khdr_top,bench_egress_idle_cycles,0
khdr_top,bench_idle_end_ns,6757
khdr_top,bench_idle_start_ns,6001
khdr_top,bench_workload_end_ns,5954
khdr_top,bench_workload_start_ns,181
khdr_top,cell_area_um2,5306.62
khdr_top,core_area_um2,209795
khdr_top,die_area_um2,211906
khdr_top,excepted_endpoints,11456
khdr_top,exceptions,12
khdr_top,hold_slack_ns,0.009024
khdr_top,max_delays_ns,10.943
khdr_top,period_ns,0.943
khdr_top,power_mw,371.94
khdr_top,setup_slack_ns,0.039675
khdr_top,synth_cells,20239
khdr_top,timed_endpoints,44381
khdr_top,wire_length_um,760521
khdr_top_eco,bench_copy_interval_cycles,2
khdr_top_eco,bench_cycles,7157
khdr_top_eco,bench_egress_idle_cycles,0
khdr_top_eco,bench_idle_end_ns,6757
khdr_top_eco,bench_idle_start_ns,6001
khdr_top_eco,bench_workload_end_ns,5954
khdr_top_eco,bench_workload_start_ns,181
khdr_top_eco,cell_area_um2,4622.5
khdr_top_eco,core_area_um2,209795
khdr_top_eco,die_area_um2,211906
khdr_top_eco,excepted_endpoints,11328
khdr_top_eco,exceptions,12
khdr_top_eco,hold_slack_ns,0.005178
khdr_top_eco,max_delays_ns,10.943
khdr_top_eco,period_ns,0.943
khdr_top_eco,power_mw,369.375
khdr_top_eco,setup_slack_ns,0.04346
khdr_top_eco,synth_cells,18085
khdr_top_eco,timed_endpoints,39325
khdr_top_eco,wire_length_um,739215
