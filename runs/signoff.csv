name,figure,value
tiac_lane,bench_capture_read_cycles,3
tiac_lane,bench_capture_reads_timed,589
tiac_lane,bench_capture_words,512
tiac_lane,bench_capture_words_checked,512
tiac_lane,bench_cycles,3380
tiac_lane,cell_area_um2,2223.49
tiac_lane,core_area_um2,4823.65
tiac_lane,die_area_um2,7012.63
tiac_lane,excepted_endpoints,0
tiac_lane,exceptions,4
tiac_lane,hold_slack_ns,0.005232
tiac_lane,period_ns,0.888
tiac_lane,power_mw,28.0212
tiac_lane,setup_slack_ns,0.025116
tiac_lane,synth_cells,12331
tiac_lane,timed_endpoints,12104
tiac_lane,wire_length_um,74208.7
tiac_top,bench_cycles,22860
tiac_top,bench_latency_cycles,12
tiac_top,bench_samples_per_cycle,16
tiac_top,cell_area_um2,4453.78
tiac_top,core_area_um2,81752.2
tiac_top,die_area_um2,83010
tiac_top,excepted_endpoints,696
tiac_top,exceptions,32
tiac_top,hold_slack_ns,0.009257
tiac_top,max_delays_ns,1.888
tiac_top,period_ns,0.888
tiac_top,power_mw,249.216
tiac_top,setup_slack_ns,0.055912
tiac_top,synth_cells,14505
tiac_top,timed_endpoints,29074
tiac_top,wire_length_um,631523
