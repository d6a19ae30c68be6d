name,figure,value
cbt_lrn,bench_learn_interval_cycles,61
cbt_lrn,bench_lookup_latency_cycles,8
cbt_lrn,cell_area_um2,4068.83
cbt_lrn,core_area_um2,13877.4
cbt_lrn,die_area_um2,15032.6
cbt_lrn,excepted_endpoints,0
cbt_lrn,exceptions,4
cbt_lrn,hold_slack_ns,-0.01773
cbt_lrn,period_ns,0.833
cbt_lrn,power_mw,41.9682
cbt_lrn,setup_slack_ns,-0.112194
cbt_lrn,synth_cells,19134
cbt_lrn,timed_endpoints,24472
cbt_lrn,wire_length_um,273098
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
