name,figure,value
fxr_lane,bench_lane_to_pk_cycles,8
fxr_lane,cell_area_um2,2179.81
fxr_lane,core_area_um2,3477.04
fxr_lane,die_area_um2,3798.73
fxr_lane,excepted_endpoints,1264
fxr_lane,exceptions,8
fxr_lane,hold_slack_ns,-0.182961
fxr_lane,max_delays_ns,1
fxr_lane,period_ns,1
fxr_lane,power_mw,6.16928
fxr_lane,setup_slack_ns,0.229744
fxr_lane,synth_cells,10623
fxr_lane,timed_endpoints,14735
fxr_lane,wire_length_um,97962.2
