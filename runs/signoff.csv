name,figure,value
tiac_lane,bench_capture_read_cycles,3
tiac_lane,bench_capture_reads_timed,589
tiac_lane,bench_capture_words,512
tiac_lane,bench_capture_words_checked,512
tiac_lane,bench_cycles,3380
tiac_lane,cell_area_um2,2176.2
tiac_lane,core_area_um2,4823.65
tiac_lane,die_area_um2,7012.63
tiac_lane,excepted_endpoints,0
tiac_lane,exceptions,4
tiac_lane,hold_slack_ns,0.010128
tiac_lane,period_ns,1
tiac_lane,power_mw,37.0807
tiac_lane,setup_slack_ns,0.051832
tiac_lane,synth_cells,12141
tiac_lane,timed_endpoints,12399
tiac_lane,wire_length_um,75077.2
tiac_top,bench_cycles,21370
tiac_top,bench_latency_cycles,12
tiac_top,bench_samples_per_cycle,16
tiac_top,cell_area_um2,4375.01
tiac_top,core_area_um2,81752.2
tiac_top,die_area_um2,83010
tiac_top,excepted_endpoints,696
tiac_top,exceptions,32
tiac_top,hold_slack_ns,0.008942
tiac_top,max_delays_ns,1
tiac_top,period_ns,1
tiac_top,power_mw,320.002
tiac_top,setup_slack_ns,0.078961
tiac_top,synth_cells,14451
tiac_top,timed_endpoints,29066
tiac_top,wire_length_um,651557
