name,figure,value
cbt,bench_learn_interval_cycles,61
cbt,bench_lookup_latency_cycles,8
cbt,cell_area_um2,3677.05
cbt,core_area_um2,153957
cbt,die_area_um2,157576
cbt,excepted_endpoints,332
cbt,exceptions,22
cbt,hold_slack_ns,-0.034915
cbt,max_delays_ns,0.833
cbt,period_ns,0.833
cbt,power_mw,227.874
cbt,setup_slack_ns,-0.234772
cbt,synth_cells,9359
cbt,timed_endpoints,20210
cbt,wire_length_um,997902
cbt_lrn,bench_learn_interval_cycles,61
cbt_lrn,bench_lookup_latency_cycles,8
cbt_lrn,cell_area_um2,4045.45
cbt_lrn,core_area_um2,13959.5
cbt_lrn,die_area_um2,15116.5
cbt_lrn,excepted_endpoints,0
cbt_lrn,exceptions,4
cbt_lrn,hold_slack_ns,-0.034683
cbt_lrn,period_ns,0.833
cbt_lrn,power_mw,41.7763
cbt_lrn,setup_slack_ns,-0.017209
cbt_lrn,synth_cells,19281
cbt_lrn,timed_endpoints,24480
cbt_lrn,wire_length_um,263399
cbt_way,bench_learn_interval_cycles,61
cbt_way,bench_lookup_latency_cycles,8
cbt_way,cell_area_um2,3840.53
cbt_way,core_area_um2,18811.7
cbt_way,die_area_um2,20024.8
cbt_way,excepted_endpoints,0
cbt_way,exceptions,4
cbt_way,hold_slack_ns,-0.025225
cbt_way,period_ns,0.833
cbt_way,power_mw,39.9885
cbt_way,setup_slack_ns,-0.245917
cbt_way,synth_cells,23019
cbt_way,timed_endpoints,18968
cbt_way,wire_length_um,328824
