name,figure,value
urc_lane,bench_dot_reach_cycles,18
urc_lane,bench_uri_cycles,15
urc_lane,cell_area_um2,13743.2
urc_lane,core_area_um2,48350.5
urc_lane,die_area_um2,50741.2
urc_lane,excepted_endpoints,8
urc_lane,exceptions,6
urc_lane,hold_slack_ns,0.006434
urc_lane,max_delays_ns,1
urc_lane,period_ns,1
urc_lane,power_mw,149.32
urc_lane,setup_slack_ns,0.007436
urc_lane,synth_cells,64202
urc_lane,timed_endpoints,66082
urc_lane,wire_length_um,992934
