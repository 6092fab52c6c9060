name,figure,value
tiac_deep_lane,bench_capture_read_cycles,3
tiac_deep_lane,bench_capture_reads_timed,2125
tiac_deep_lane,bench_capture_words,2048
tiac_deep_lane,bench_capture_words_checked,2048
tiac_deep_lane,bench_cycles,12596
tiac_deep_lane,cell_area_um2,2005.87
tiac_deep_lane,core_area_um2,4547.91
tiac_deep_lane,die_area_um2,12739.4
tiac_deep_lane,excepted_endpoints,0
tiac_deep_lane,exceptions,4
tiac_deep_lane,hold_slack_ns,0.003199
tiac_deep_lane,period_ns,0.888
tiac_deep_lane,power_mw,32.7937
tiac_deep_lane,setup_slack_ns,0.023283
tiac_deep_lane,synth_cells,11216
tiac_deep_lane,timed_endpoints,10124
tiac_deep_lane,wire_length_um,76981.8
tiac_deep_top,bench_cycles,22860
tiac_deep_top,bench_latency_cycles,12
tiac_deep_top,bench_samples_per_cycle,16
tiac_deep_top,cell_area_um2,4239.7
tiac_deep_top,core_area_um2,135245
tiac_deep_top,die_area_um2,136842
tiac_deep_top,excepted_endpoints,696
tiac_deep_top,exceptions,32
tiac_deep_top,hold_slack_ns,0.003429
tiac_deep_top,max_delays_ns,1.888
tiac_deep_top,period_ns,0.888
tiac_deep_top,power_mw,288.362
tiac_deep_top,setup_slack_ns,0.036511
tiac_deep_top,synth_cells,14798
tiac_deep_top,timed_endpoints,29124
tiac_deep_top,wire_length_um,826249
tiac_lane,bench_capture_read_cycles,3
tiac_lane,bench_capture_reads_timed,589
tiac_lane,bench_capture_words,512
tiac_lane,bench_capture_words_checked,512
tiac_lane,bench_cycles,3380
tiac_lane,cell_area_um2,1929.87
tiac_lane,core_area_um2,4288.27
tiac_lane,die_area_um2,6465.36
tiac_lane,excepted_endpoints,0
tiac_lane,exceptions,4
tiac_lane,hold_slack_ns,0.008475
tiac_lane,period_ns,0.888
tiac_lane,power_mw,26.5671
tiac_lane,setup_slack_ns,0.029734
tiac_lane,synth_cells,11852
tiac_lane,timed_endpoints,10336
tiac_lane,wire_length_um,71575.9
tiac_top,bench_cycles,22860
tiac_top,bench_latency_cycles,12
tiac_top,bench_samples_per_cycle,16
tiac_top,cell_area_um2,3919.64
tiac_top,core_area_um2,76380.5
tiac_top,die_area_um2,77590.4
tiac_top,excepted_endpoints,696
tiac_top,exceptions,32
tiac_top,hold_slack_ns,0.009183
tiac_top,max_delays_ns,1.888
tiac_top,period_ns,0.888
tiac_top,power_mw,234.276
tiac_top,setup_slack_ns,0.055721
tiac_top,synth_cells,14525
tiac_top,timed_endpoints,29084
tiac_top,wire_length_um,645949
