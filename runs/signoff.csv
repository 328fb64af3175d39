name,figure,value
canceller,bench_bist_cycles,5881
canceller,bench_bist_from_ns,7000
canceller,bench_bist_to_ns,50487
canceller,bench_clean_bins_per_cycle,4
canceller,bench_latency_cycles,7
canceller,bench_workload_from_ns,1317
canceller,bench_workload_to_ns,16402
canceller,cell_area_um2,311362
canceller,core_area_um2,929989
canceller,die_area_um2,1.35626e+06
canceller,excepted_endpoints,1288
canceller,exceptions,4
canceller,hold_slack_ns,0.047652
canceller,max_delays_ns,3.6
canceller,period_ns,7.2727
canceller,power_mw,42.8018
canceller,setup_slack_ns,0.134945
canceller,synth_cells,16351
canceller,timed_endpoints,21654
canceller,wire_length_um,1.03588e+06
canceller_150,bench_bist_cycles,5742
canceller_150,bench_bist_from_ns,8176
canceller_150,bench_bist_to_ns,46587
canceller_150,bench_clean_bins_per_cycle,4
canceller_150,bench_latency_cycles,7
canceller_150,bench_workload_from_ns,1307
canceller_150,bench_workload_to_ns,15136
canceller_150,cell_area_um2,311362
canceller_150,core_area_um2,929989
canceller_150,die_area_um2,1.35626e+06
canceller_150,excepted_endpoints,1288
canceller_150,exceptions,4
canceller_150,hold_slack_ns,0.047652
canceller_150,max_delays_ns,3.6
canceller_150,period_ns,6.6667
canceller_150,power_mw,46.693
canceller_150,setup_slack_ns,0.079703
canceller_150,synth_cells,16351
canceller_150,timed_endpoints,21654
canceller_150,wire_length_um,1.03588e+06
grouper,bench_bist_cycles,5881
grouper,bench_bist_from_ns,7000
grouper,bench_bist_to_ns,50487
grouper,bench_clean_bins_per_cycle,4
grouper,bench_latency_cycles,7
grouper,bench_workload_from_ns,1317
grouper,bench_workload_to_ns,16402
grouper,cell_area_um2,345794
grouper,core_area_um2,8.53487e+06
grouper,die_area_um2,8.58472e+06
grouper,excepted_endpoints,3996
grouper,exceptions,20
grouper,hold_slack_ns,0.094604
grouper,max_delays_ns,47.2727
grouper,period_ns,7.2727
grouper,power_mw,204.073
grouper,setup_slack_ns,0.86064
grouper,synth_cells,13543
grouper,timed_endpoints,27270
grouper,wire_length_um,1.85524e+06
grouper_150,bench_bist_cycles,5742
grouper_150,bench_bist_from_ns,8176
grouper_150,bench_bist_to_ns,46587
grouper_150,bench_clean_bins_per_cycle,4
grouper_150,bench_latency_cycles,7
grouper_150,bench_workload_from_ns,1307
grouper_150,bench_workload_to_ns,15136
grouper_150,cell_area_um2,345794
grouper_150,core_area_um2,8.53487e+06
grouper_150,die_area_um2,8.58472e+06
grouper_150,excepted_endpoints,3996
grouper_150,exceptions,20
grouper_150,hold_slack_ns,0.094604
grouper_150,max_delays_ns,46.6667
grouper_150,period_ns,6.6667
grouper_150,power_mw,222.609
grouper_150,setup_slack_ns,0.372721
grouper_150,synth_cells,13543
grouper_150,timed_endpoints,27270
grouper_150,wire_length_um,1.85524e+06
grouper_eco,bench_bist_cycles,5881
grouper_eco,bench_bist_from_ns,7000
grouper_eco,bench_bist_to_ns,50387
grouper_eco,bench_clean_bins_per_cycle,4
grouper_eco,bench_latency_cycles,7
grouper_eco,bench_workload_from_ns,1258
grouper_eco,bench_workload_to_ns,16344
grouper_eco,cell_area_um2,344896
grouper_eco,core_area_um2,8.53487e+06
grouper_eco,die_area_um2,8.58472e+06
grouper_eco,excepted_endpoints,3936
grouper_eco,exceptions,20
grouper_eco,hold_slack_ns,0.104814
grouper_eco,max_delays_ns,47.2727
grouper_eco,period_ns,7.2727
grouper_eco,power_mw,203.819
grouper_eco,setup_slack_ns,0.553673
grouper_eco,synth_cells,13589
grouper_eco,timed_endpoints,27190
grouper_eco,wire_length_um,1.84998e+06
grouper_eco2,bench_bist_cycles,5881
grouper_eco2,bench_bist_from_ns,7000
grouper_eco2,bench_bist_to_ns,50387
grouper_eco2,bench_clean_bins_per_cycle,4
grouper_eco2,bench_latency_cycles,7
grouper_eco2,bench_workload_from_ns,1258
grouper_eco2,bench_workload_to_ns,16344
grouper_eco2,cell_area_um2,344896
grouper_eco2,core_area_um2,8.53487e+06
grouper_eco2,die_area_um2,8.58472e+06
grouper_eco2,excepted_endpoints,3936
grouper_eco2,exceptions,20
grouper_eco2,hold_slack_ns,0.104814
grouper_eco2,max_delays_ns,47.2727
grouper_eco2,period_ns,7.2727
grouper_eco2,power_mw,203.821
grouper_eco2,setup_slack_ns,0.553673
grouper_eco2,synth_cells,13594
grouper_eco2,timed_endpoints,27190
grouper_eco2,wire_length_um,1.85007e+06
grouper_eco2_150,bench_bist_cycles,5742
grouper_eco2_150,bench_bist_from_ns,8176
grouper_eco2_150,bench_bist_to_ns,46487
grouper_eco2_150,bench_clean_bins_per_cycle,4
grouper_eco2_150,bench_latency_cycles,7
grouper_eco2_150,bench_workload_from_ns,1247
grouper_eco2_150,bench_workload_to_ns,15076
grouper_eco2_150,cell_area_um2,344896
grouper_eco2_150,core_area_um2,8.53487e+06
grouper_eco2_150,die_area_um2,8.58472e+06
grouper_eco2_150,excepted_endpoints,3936
grouper_eco2_150,exceptions,20
grouper_eco2_150,hold_slack_ns,0.104814
grouper_eco2_150,max_delays_ns,46.6667
grouper_eco2_150,period_ns,6.6667
grouper_eco2_150,power_mw,222.325
grouper_eco2_150,setup_slack_ns,0.024108
grouper_eco2_150,synth_cells,13594
grouper_eco2_150,timed_endpoints,27190
grouper_eco2_150,wire_length_um,1.85007e+06
grouper_eco3,bench_bist_cycles,5881
grouper_eco3,bench_bist_from_ns,7000
grouper_eco3,bench_bist_to_ns,50387
grouper_eco3,bench_clean_bins_per_cycle,4
grouper_eco3,bench_latency_cycles,7
grouper_eco3,bench_workload_from_ns,1258
grouper_eco3,bench_workload_to_ns,16344
grouper_eco3,cell_area_um2,361189
grouper_eco3,core_area_um2,8.53487e+06
grouper_eco3,die_area_um2,8.58472e+06
grouper_eco3,excepted_endpoints,4324
grouper_eco3,exceptions,20
grouper_eco3,hold_slack_ns,0.056645
grouper_eco3,max_delays_ns,47.2727
grouper_eco3,period_ns,7.2727
grouper_eco3,power_mw,204.592
grouper_eco3,setup_slack_ns,0.553496
grouper_eco3,synth_cells,14008
grouper_eco3,timed_endpoints,28632
grouper_eco3,wire_length_um,1.96775e+06
