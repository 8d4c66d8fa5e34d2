name,figure,value
dcu,bench_cycles,17001
dcu,bench_fill_cycles,4
dcu,bench_hit_under_miss_per_kcycle,836
dcu,bench_load_hit_latency_cycles,4
dcu,bench_load_hits_per_kcycle,1000
dcu,bench_store_hits_per_kcycle,500
dcu,cell_area_um2,5917.45
dcu,core_area_um2,33927.4
dcu,die_area_um2,35935.7
dcu,excepted_endpoints,1196
dcu,exceptions,14
dcu,hold_slack_ns,0.016849
dcu,max_delays_ns,1.176
dcu,period_ns,1.176
dcu,power_mw,69.8044
dcu,setup_slack_ns,0.038135
dcu,synth_cells,32076
dcu,timed_endpoints,49738
dcu,wire_length_um,445957
dcu_eco,bench_cycles,17001
dcu_eco,bench_fill_cycles,4
dcu_eco,bench_hit_under_miss_per_kcycle,836
dcu_eco,bench_load_hit_latency_cycles,4
dcu_eco,bench_load_hits_per_kcycle,1000
dcu_eco,bench_store_hits_per_kcycle,500
dcu_eco,cell_area_um2,6251.16
dcu_eco,core_area_um2,33927.4
dcu_eco,die_area_um2,35935.7
dcu_eco,excepted_endpoints,1260
dcu_eco,exceptions,14
dcu_eco,hold_slack_ns,0.016866
dcu_eco,max_delays_ns,1.176
dcu_eco,period_ns,1.176
dcu_eco,power_mw,71.4228
dcu_eco,setup_slack_ns,0.027569
dcu_eco,synth_cells,33818
dcu_eco,timed_endpoints,50548
dcu_eco,wire_length_um,537969
dcu_fast,bench_cycles,17102
dcu_fast,bench_fill_cycles,4
dcu_fast,bench_hit_under_miss_per_kcycle,837
dcu_fast,bench_load_hit_latency_cycles,4
dcu_fast,bench_load_hits_per_kcycle,1000
dcu_fast,bench_store_hits_per_kcycle,500
dcu_fast,cell_area_um2,6124.87
dcu_fast,core_area_um2,33927.4
dcu_fast,die_area_um2,35935.7
dcu_fast,excepted_endpoints,1196
dcu_fast,exceptions,14
dcu_fast,hold_slack_ns,0.02185
dcu_fast,max_delays_ns,1
dcu_fast,period_ns,1
dcu_fast,power_mw,81.8794
dcu_fast,setup_slack_ns,0.016513
dcu_fast,synth_cells,31892
dcu_fast,timed_endpoints,49738
dcu_fast,wire_length_um,434839
dcu_narrow,bench_cycles,17001
dcu_narrow,bench_fill_cycles,4
dcu_narrow,bench_hit_under_miss_per_kcycle,836
dcu_narrow,bench_load_hit_latency_cycles,4
dcu_narrow,bench_load_hits_per_kcycle,1000
dcu_narrow,bench_store_hits_per_kcycle,500
dcu_narrow,cell_area_um2,6140.37
dcu_narrow,core_area_um2,34215.2
dcu_narrow,die_area_um2,35934.2
dcu_narrow,excepted_endpoints,1220
dcu_narrow,exceptions,14
dcu_narrow,hold_slack_ns,0.02126
dcu_narrow,max_delays_ns,1.176
dcu_narrow,period_ns,1.176
dcu_narrow,power_mw,69.6397
dcu_narrow,setup_slack_ns,0.034184
dcu_narrow,synth_cells,32076
dcu_narrow,timed_endpoints,49747
dcu_narrow,wire_length_um,426250
dcu_repair,bench_cycles,17001
dcu_repair,bench_fill_cycles,4
dcu_repair,bench_hit_under_miss_per_kcycle,836
dcu_repair,bench_load_hit_latency_cycles,4
dcu_repair,bench_load_hits_per_kcycle,1000
dcu_repair,bench_store_hits_per_kcycle,500
dcu_repair,cell_area_um2,6779.69
dcu_repair,core_area_um2,33927.4
dcu_repair,die_area_um2,35935.7
dcu_repair,excepted_endpoints,1260
dcu_repair,exceptions,14
dcu_repair,hold_slack_ns,0.016064
dcu_repair,max_delays_ns,1.176
dcu_repair,period_ns,1.176
dcu_repair,power_mw,70.7122
dcu_repair,setup_slack_ns,0.054152
dcu_repair,synth_cells,34298
dcu_repair,timed_endpoints,51130
dcu_repair,wire_length_um,474176
dcu_spare,bench_cycles,17001
dcu_spare,bench_fill_cycles,4
dcu_spare,bench_hit_under_miss_per_kcycle,836
dcu_spare,bench_load_hit_latency_cycles,4
dcu_spare,bench_load_hits_per_kcycle,1000
dcu_spare,bench_store_hits_per_kcycle,500
dcu_spare,cell_area_um2,6733.51
dcu_spare,core_area_um2,33927.4
dcu_spare,die_area_um2,35935.7
dcu_spare,excepted_endpoints,1260
dcu_spare,exceptions,14
dcu_spare,hold_slack_ns,0.020613
dcu_spare,max_delays_ns,1.176
dcu_spare,period_ns,1.176
dcu_spare,power_mw,70.6772
dcu_spare,setup_slack_ns,0.03893
dcu_spare,synth_cells,33818
dcu_spare,timed_endpoints,51094
dcu_spare,wire_length_um,481151
