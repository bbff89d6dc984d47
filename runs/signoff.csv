name,figure,value
miyako_pcl,bench_call_latency_cycles,11
miyako_pcl,bench_stream_end_ns,428741
miyako_pcl,bench_stream_start_ns,231813
miyako_pcl,bench_well_frames_per_cycle,1
miyako_pcl,cell_area_um2,646897
miyako_pcl,core_area_um2,4.06069e+06
miyako_pcl,die_area_um2,4.08612e+06
miyako_pcl,die_aspect_ratio,1.59826
miyako_pcl,excepted_endpoints,20
miyako_pcl,exceptions,13
miyako_pcl,hold_slack_ns,0.078209
miyako_pcl,max_delays_ns,8
miyako_pcl,period_ns,8
miyako_pcl,power_mw,20.118
miyako_pcl,setup_slack_ns,0.561029
miyako_pcl,synth_cells,26324
miyako_pcl,timed_endpoints,55253
miyako_pcl,wire_length_um,2.85189e+06
miyako_pcl_compact,bench_call_latency_cycles,11
miyako_pcl_compact,bench_stream_end_ns,428741
miyako_pcl_compact,bench_stream_start_ns,231813
miyako_pcl_compact,bench_well_frames_per_cycle,1
miyako_pcl_compact,cell_area_um2,641488
miyako_pcl_compact,core_area_um2,3.43573e+06
miyako_pcl_compact,die_area_um2,3.45913e+06
miyako_pcl_compact,die_aspect_ratio,1.59987
miyako_pcl_compact,excepted_endpoints,20
miyako_pcl_compact,exceptions,13
miyako_pcl_compact,hold_slack_ns,0.072284
miyako_pcl_compact,max_delays_ns,8
miyako_pcl_compact,period_ns,8
miyako_pcl_compact,power_mw,20.0752
miyako_pcl_compact,setup_slack_ns,0.615056
miyako_pcl_compact,synth_cells,26324
miyako_pcl_compact,timed_endpoints,55253
miyako_pcl_compact,wire_length_um,2.73466e+06
miyako_pcl_eco,bench_call_latency_cycles,11
miyako_pcl_eco,bench_stream_end_ns,428757
miyako_pcl_eco,bench_stream_start_ns,231829
miyako_pcl_eco,bench_well_frames_per_cycle,1
miyako_pcl_eco,cell_area_um2,645888
miyako_pcl_eco,core_area_um2,4.06069e+06
miyako_pcl_eco,die_area_um2,4.08612e+06
miyako_pcl_eco,die_aspect_ratio,1.59826
miyako_pcl_eco,excepted_endpoints,16
miyako_pcl_eco,exceptions,13
miyako_pcl_eco,hold_slack_ns,0.078247
miyako_pcl_eco,max_delays_ns,8
miyako_pcl_eco,period_ns,8
miyako_pcl_eco,power_mw,19.8663
miyako_pcl_eco,setup_slack_ns,0.519275
miyako_pcl_eco,synth_cells,26308
miyako_pcl_eco,timed_endpoints,55230
miyako_pcl_eco,wire_length_um,2.80783e+06
miyako_pcl_queue_peak,bench_call_latency_cycles,11
miyako_pcl_queue_peak,bench_stream_end_ns,466273
miyako_pcl_queue_peak,bench_stream_start_ns,252113
miyako_pcl_queue_peak,bench_well_frames_per_cycle,1
miyako_pcl_queue_peak,cell_area_um2,650208
miyako_pcl_queue_peak,core_area_um2,4.06069e+06
miyako_pcl_queue_peak,die_area_um2,4.08612e+06
miyako_pcl_queue_peak,die_aspect_ratio,1.59826
miyako_pcl_queue_peak,excepted_endpoints,16
miyako_pcl_queue_peak,exceptions,13
miyako_pcl_queue_peak,hold_slack_ns,0.018271
miyako_pcl_queue_peak,max_delays_ns,8.7
miyako_pcl_queue_peak,period_ns,8.7
miyako_pcl_queue_peak,power_mw,19.0994
miyako_pcl_queue_peak,setup_slack_ns,0.083505
miyako_pcl_queue_peak,synth_cells,30087
miyako_pcl_queue_peak,timed_endpoints,54882
miyako_pcl_queue_peak,wire_length_um,2.96839e+06
