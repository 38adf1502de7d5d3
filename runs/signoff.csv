name,figure,value
harq_combiner,bench_cycles,37588
harq_combiner,bench_llr_words_per_kcycle,993
harq_combiner,bench_output_latency_bank_conflict_cycles,23
harq_combiner,bench_output_latency_cycles,11
harq_combiner,bench_readout_words_per_kcycle,1000
harq_combiner,bench_window_end_ns,33023
harq_combiner,bench_window_start_ns,961
harq_combiner,cell_area_um2,10582.7
harq_combiner,core_area_um2,44797.8
harq_combiner,die_area_um2,46646.5
harq_combiner,excepted_endpoints,1880
harq_combiner,exceptions,24
harq_combiner,hold_slack_ns,0.007439
harq_combiner,max_delays_ns,0.904
harq_combiner,period_ns,0.904
harq_combiner,power_mw,27.8762
harq_combiner,setup_slack_ns,0.026513
harq_combiner,synth_cells,57307
harq_combiner,timed_endpoints,54558
harq_combiner,wire_length_um,816482
harq_combiner_1229,bench_cycles,37727
harq_combiner_1229,bench_llr_words_per_kcycle,993
harq_combiner_1229,bench_output_latency_bank_conflict_cycles,23
harq_combiner_1229,bench_output_latency_cycles,11
harq_combiner_1229,bench_readout_words_per_kcycle,1000
harq_combiner_1229,bench_window_end_ns,29852
harq_combiner_1229,bench_window_start_ns,950
harq_combiner_1229,cell_area_um2,11036.8
harq_combiner_1229,core_area_um2,45463.2
harq_combiner_1229,die_area_um2,47325
harq_combiner_1229,excepted_endpoints,2012
harq_combiner_1229,exceptions,24
harq_combiner_1229,hold_slack_ns,0.009916
harq_combiner_1229,max_delays_ns,0.8138
harq_combiner_1229,period_ns,0.8138
harq_combiner_1229,power_mw,31.7589
harq_combiner_1229,setup_slack_ns,-0.078803
harq_combiner_1229,synth_cells,59355
harq_combiner_1229,timed_endpoints,55147
harq_combiner_1229,wire_length_um,855279
harq_combiner_eco1,bench_cycles,37622
harq_combiner_eco1,bench_llr_words_per_kcycle,993
harq_combiner_eco1,bench_output_latency_bank_conflict_cycles,23
harq_combiner_eco1,bench_output_latency_cycles,11
harq_combiner_eco1,bench_readout_words_per_kcycle,1000
harq_combiner_eco1,bench_window_end_ns,33023
harq_combiner_eco1,bench_window_start_ns,961
harq_combiner_eco1,cell_area_um2,10639.6
harq_combiner_eco1,core_area_um2,44797.8
harq_combiner_eco1,die_area_um2,46646.5
harq_combiner_eco1,excepted_endpoints,1984
harq_combiner_eco1,exceptions,24
harq_combiner_eco1,hold_slack_ns,0.008245
harq_combiner_eco1,max_delays_ns,0.904
harq_combiner_eco1,period_ns,0.904
harq_combiner_eco1,power_mw,27.919
harq_combiner_eco1,setup_slack_ns,0.016798
harq_combiner_eco1,synth_cells,57337
harq_combiner_eco1,timed_endpoints,54788
harq_combiner_eco1,wire_length_um,823966
harq_combiner_eco2,bench_cycles,37622
harq_combiner_eco2,bench_llr_words_per_kcycle,993
harq_combiner_eco2,bench_output_latency_bank_conflict_cycles,23
harq_combiner_eco2,bench_output_latency_cycles,11
harq_combiner_eco2,bench_readout_words_per_kcycle,1000
harq_combiner_eco2,bench_window_end_ns,33023
harq_combiner_eco2,bench_window_start_ns,961
harq_combiner_eco2,cell_area_um2,10726.5
harq_combiner_eco2,core_area_um2,44797.8
harq_combiner_eco2,die_area_um2,46646.5
harq_combiner_eco2,excepted_endpoints,1998
harq_combiner_eco2,exceptions,24
harq_combiner_eco2,hold_slack_ns,0.00826
harq_combiner_eco2,max_delays_ns,0.904
harq_combiner_eco2,period_ns,0.904
harq_combiner_eco2,power_mw,27.9531
harq_combiner_eco2,setup_slack_ns,0.016648
harq_combiner_eco2,synth_cells,57480
harq_combiner_eco2,timed_endpoints,54967
harq_combiner_eco2,wire_length_um,826612
harq_combiner_eco3,bench_cycles,37622
harq_combiner_eco3,bench_llr_words_per_kcycle,993
harq_combiner_eco3,bench_output_latency_bank_conflict_cycles,23
harq_combiner_eco3,bench_output_latency_cycles,11
harq_combiner_eco3,bench_readout_words_per_kcycle,1000
harq_combiner_eco3,bench_window_end_ns,33023
harq_combiner_eco3,bench_window_start_ns,961
harq_combiner_eco3,cell_area_um2,10726.5
harq_combiner_eco3,core_area_um2,44797.8
harq_combiner_eco3,die_area_um2,46646.5
harq_combiner_eco3,excepted_endpoints,1996
harq_combiner_eco3,exceptions,24
harq_combiner_eco3,hold_slack_ns,0.00826
harq_combiner_eco3,max_delays_ns,0.904
harq_combiner_eco3,period_ns,0.904
harq_combiner_eco3,power_mw,27.9531
harq_combiner_eco3,setup_slack_ns,0.016648
harq_combiner_eco3,synth_cells,57388
harq_combiner_eco3,timed_endpoints,54966
harq_combiner_eco3,wire_length_um,826697
harq_combiner_eco4,bench_cycles,37622
harq_combiner_eco4,bench_llr_words_per_kcycle,993
harq_combiner_eco4,bench_output_latency_bank_conflict_cycles,23
harq_combiner_eco4,bench_output_latency_cycles,11
harq_combiner_eco4,bench_readout_words_per_kcycle,1000
harq_combiner_eco4,bench_window_end_ns,33023
harq_combiner_eco4,bench_window_start_ns,961
harq_combiner_eco4,cell_area_um2,10726.5
harq_combiner_eco4,core_area_um2,44797.8
harq_combiner_eco4,die_area_um2,46646.5
harq_combiner_eco4,excepted_endpoints,1980
harq_combiner_eco4,exceptions,24
harq_combiner_eco4,hold_slack_ns,0.00826
harq_combiner_eco4,max_delays_ns,0.904
harq_combiner_eco4,period_ns,0.904
harq_combiner_eco4,power_mw,27.9532
harq_combiner_eco4,setup_slack_ns,0.016648
harq_combiner_eco4,synth_cells,57262
harq_combiner_eco4,timed_endpoints,54967
harq_combiner_eco4,wire_length_um,826787
