name,figure,value
cbt_way,bench_learn_interval_cycles,61
cbt_way,bench_lookup_latency_cycles,8
cbt_way,cell_area_um2,3687.84
cbt_way,core_area_um2,18445.9
cbt_way,die_area_um2,19645.9
cbt_way,excepted_endpoints,0
cbt_way,exceptions,4
cbt_way,hold_slack_ns,-0.036703
cbt_way,period_ns,0.833
cbt_way,power_mw,38.8159
cbt_way,setup_slack_ns,-0.165766
cbt_way,synth_cells,21764
cbt_way,timed_endpoints,17886
cbt_way,wire_length_um,287783
