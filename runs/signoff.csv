name,figure,value
tiac_lane,bench_capture_read_cycles,3
tiac_lane,bench_capture_words,512
tiac_lane,bench_cycles,3322
tiac_lane,cell_area_um2,2292.28
tiac_lane,core_area_um2,4823.65
tiac_lane,die_area_um2,7012.63
tiac_lane,excepted_endpoints,0
tiac_lane,exceptions,4
tiac_lane,hold_slack_ns,0.008849
tiac_lane,period_ns,1
tiac_lane,power_mw,37.6836
tiac_lane,setup_slack_ns,0.060645
tiac_lane,synth_cells,12141
tiac_lane,timed_endpoints,12399
tiac_lane,wire_length_um,76845
