name,figure,value
fxr_lane,bench_lane_to_pk_cycles,8
fxr_lane,cell_area_um2,2279.61
fxr_lane,core_area_um2,3477.04
fxr_lane,die_area_um2,3798.73
fxr_lane,excepted_endpoints,1266
fxr_lane,exceptions,8
fxr_lane,hold_slack_ns,0.018901
fxr_lane,max_delays_ns,1
fxr_lane,period_ns,1
fxr_lane,power_mw,6.26143
fxr_lane,setup_slack_ns,0.084436
fxr_lane,synth_cells,10661
fxr_lane,timed_endpoints,14741
fxr_lane,wire_length_um,94393.3
fxr_lane_1_3,bench_lane_to_pk_cycles,8
fxr_lane_1_3,cell_area_um2,2279.61
fxr_lane_1_3,core_area_um2,3477.04
fxr_lane_1_3,die_area_um2,3798.73
fxr_lane_1_3,excepted_endpoints,1266
fxr_lane_1_3,exceptions,8
fxr_lane_1_3,hold_slack_ns,0.018901
fxr_lane_1_3,max_delays_ns,1
fxr_lane_1_3,period_ns,1
fxr_lane_1_3,power_mw,6.26143
fxr_lane_1_3,setup_slack_ns,0.084436
fxr_lane_1_3,synth_cells,10653
fxr_lane_1_3,timed_endpoints,14741
fxr_lane_1_3,wire_length_um,94393.4
fxr_lane_1_4,bench_lane_to_pk_cycles,8
fxr_lane_1_4,cell_area_um2,2279.52
fxr_lane_1_4,core_area_um2,3477.04
fxr_lane_1_4,die_area_um2,3798.73
fxr_lane_1_4,excepted_endpoints,1264
fxr_lane_1_4,exceptions,8
fxr_lane_1_4,hold_slack_ns,0.017667
fxr_lane_1_4,max_delays_ns,0.8
fxr_lane_1_4,period_ns,0.8
fxr_lane_1_4,power_mw,6.95828
fxr_lane_1_4,setup_slack_ns,0.085668
fxr_lane_1_4,synth_cells,10617
fxr_lane_1_4,timed_endpoints,14740
fxr_lane_1_4,wire_length_um,92105.3
fxr_lane_1_5,bench_lane_to_pk_cycles,8
fxr_lane_1_5,cell_area_um2,2279.52
fxr_lane_1_5,core_area_um2,3477.04
fxr_lane_1_5,die_area_um2,3798.73
fxr_lane_1_5,excepted_endpoints,1264
fxr_lane_1_5,exceptions,8
fxr_lane_1_5,hold_slack_ns,0.017667
fxr_lane_1_5,max_delays_ns,0.8
fxr_lane_1_5,period_ns,0.8
fxr_lane_1_5,power_mw,6.95828
fxr_lane_1_5,setup_slack_ns,0.085668
fxr_lane_1_5,synth_cells,10617
fxr_lane_1_5,timed_endpoints,14740
fxr_lane_1_5,wire_length_um,92105.3
fxr_lane_2_0,bench_lane_to_pk_cycles,8
fxr_lane_2_0,cell_area_um2,2368.7
fxr_lane_2_0,core_area_um2,3478.82
fxr_lane_2_0,die_area_um2,3672.26
fxr_lane_2_0,excepted_endpoints,1264
fxr_lane_2_0,exceptions,8
fxr_lane_2_0,hold_slack_ns,0.014411
fxr_lane_2_0,max_delays_ns,0.8
fxr_lane_2_0,period_ns,0.8
fxr_lane_2_0,power_mw,6.86261
fxr_lane_2_0,setup_slack_ns,0.076242
fxr_lane_2_0,synth_cells,10617
fxr_lane_2_0,timed_endpoints,14740
fxr_lane_2_0,wire_length_um,84177.3
fxr_top,bench_idle_end_ns,5802
fxr_top,bench_idle_start_ns,802
fxr_top,bench_pin_to_slice_cycles,18
fxr_top,bench_slice_words_per_1000,828
fxr_top,cell_area_um2,3390.7
fxr_top,core_area_um2,41842.3
fxr_top,die_area_um2,42761.5
fxr_top,excepted_endpoints,4220
fxr_top,exceptions,12
fxr_top,hold_slack_ns,0.007691
fxr_top,max_delays_ns,7.25
fxr_top,period_ns,1
fxr_top,power_mw,131.977
fxr_top,setup_slack_ns,0.107028
fxr_top,synth_cells,13937
fxr_top,timed_endpoints,23809
fxr_top,wire_length_um,192298
fxr_top_1_3,bench_idle_end_ns,5802
fxr_top_1_3,bench_idle_start_ns,802
fxr_top_1_3,bench_pin_to_slice_cycles,18
fxr_top_1_3,bench_slice_words_per_1000,828
fxr_top_1_3,cell_area_um2,3390.7
fxr_top_1_3,core_area_um2,41842.3
fxr_top_1_3,die_area_um2,42761.5
fxr_top_1_3,excepted_endpoints,4222
fxr_top_1_3,exceptions,12
fxr_top_1_3,hold_slack_ns,0.007692
fxr_top_1_3,max_delays_ns,7.25
fxr_top_1_3,period_ns,1
fxr_top_1_3,power_mw,131.979
fxr_top_1_3,setup_slack_ns,0.107028
fxr_top_1_3,synth_cells,14051
fxr_top_1_3,timed_endpoints,23811
fxr_top_1_3,wire_length_um,192711
fxr_top_1_4,bench_idle_end_ns,5699
fxr_top_1_4,bench_idle_start_ns,699
fxr_top_1_4,bench_pin_to_slice_cycles,18
fxr_top_1_4,bench_slice_words_per_1000,662
fxr_top_1_4,cell_area_um2,3444.79
fxr_top_1_4,core_area_um2,41842.3
fxr_top_1_4,die_area_um2,42761.5
fxr_top_1_4,excepted_endpoints,4224
fxr_top_1_4,exceptions,12
fxr_top_1_4,hold_slack_ns,0.006732
fxr_top_1_4,max_delays_ns,6.65
fxr_top_1_4,period_ns,0.8
fxr_top_1_4,power_mw,136.201
fxr_top_1_4,setup_slack_ns,0.079295
fxr_top_1_4,synth_cells,14223
fxr_top_1_4,timed_endpoints,23814
fxr_top_1_4,wire_length_um,192005
fxr_top_1_5,bench_idle_end_ns,5699
fxr_top_1_5,bench_idle_start_ns,699
fxr_top_1_5,bench_pin_to_slice_cycles,18
fxr_top_1_5,bench_slice_words_per_1000,662
fxr_top_1_5,cell_area_um2,3393.28
fxr_top_1_5,core_area_um2,41842.3
fxr_top_1_5,die_area_um2,42761.5
fxr_top_1_5,excepted_endpoints,4188
fxr_top_1_5,exceptions,12
fxr_top_1_5,hold_slack_ns,0.009393
fxr_top_1_5,max_delays_ns,6.65
fxr_top_1_5,period_ns,0.8
fxr_top_1_5,power_mw,136.06
fxr_top_1_5,setup_slack_ns,0.094304
fxr_top_1_5,synth_cells,13956
fxr_top_1_5,timed_endpoints,23829
fxr_top_1_5,wire_length_um,193309
fxr_top_2_0,bench_idle_end_ns,5699
fxr_top_2_0,bench_idle_start_ns,699
fxr_top_2_0,bench_pin_to_slice_cycles,18
fxr_top_2_0,bench_slice_words_per_1000,662
fxr_top_2_0,cell_area_um2,3466.03
fxr_top_2_0,core_area_um2,40910.7
fxr_top_2_0,die_area_um2,41820.1
fxr_top_2_0,excepted_endpoints,4222
fxr_top_2_0,exceptions,12
fxr_top_2_0,hold_slack_ns,0.007857
fxr_top_2_0,max_delays_ns,6.65
fxr_top_2_0,period_ns,0.8
fxr_top_2_0,power_mw,136.199
fxr_top_2_0,setup_slack_ns,0.02933
fxr_top_2_0,synth_cells,13947
fxr_top_2_0,timed_endpoints,23813
fxr_top_2_0,wire_length_um,198767
