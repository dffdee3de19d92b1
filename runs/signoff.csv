name,figure,value
dprx,bench_lane_symbols_per_cycle,1
dprx,bench_traffic_end_ns,7043
dprx,bench_traffic_start_ns,3861
dprx,cell_area_um2,2038.78
dprx,core_area_um2,32248.6
dprx,die_area_um2,32765.6
dprx,excepted_endpoints,2516
dprx,exceptions,14
dprx,hold_slack_ns,0.011151
dprx,max_delays_ns,13.4125
dprx,period_ns,0.9434
dprx,power_mw,105.307
dprx,setup_slack_ns,0.025311
dprx,synth_cells,11382
dprx,timed_endpoints,10692
dprx,wire_length_um,144359
dprx_eco,bench_lane_symbols_per_cycle,1
dprx_eco,bench_traffic_end_ns,7043
dprx_eco,bench_traffic_start_ns,3861
dprx_eco,cell_area_um2,2040.54
dprx_eco,core_area_um2,32248.6
dprx_eco,die_area_um2,32765.6
dprx_eco,excepted_endpoints,2516
dprx_eco,exceptions,14
dprx_eco,hold_slack_ns,0.011923
dprx_eco,max_delays_ns,13.4125
dprx_eco,period_ns,0.9434
dprx_eco,power_mw,105.429
dprx_eco,setup_slack_ns,0.012353
dprx_eco,synth_cells,11382
dprx_eco,timed_endpoints,10692
dprx_eco,wire_length_um,144009
dprx_lane,bench_fec_latency_cycles,15
dprx_lane,bench_lane_symbols_per_cycle,1
dprx_lane,cell_area_um2,2865.71
dprx_lane,core_area_um2,5759.33
dprx_lane,die_area_um2,5907
dprx_lane,excepted_endpoints,580
dprx_lane,exceptions,12
dprx_lane,hold_slack_ns,0.018124
dprx_lane,max_delays_ns,3.4125
dprx_lane,period_ns,0.9434
dprx_lane,power_mw,18.1417
dprx_lane,setup_slack_ns,0.006226
dprx_lane,synth_cells,17422
dprx_lane,timed_endpoints,9709
dprx_lane,wire_length_um,68082.9
dprx_lane_eco,bench_fec_latency_cycles,15
dprx_lane_eco,bench_lane_symbols_per_cycle,1
dprx_lane_eco,cell_area_um2,2865.71
dprx_lane_eco,core_area_um2,5759.33
dprx_lane_eco,die_area_um2,5907
dprx_lane_eco,excepted_endpoints,580
dprx_lane_eco,exceptions,12
dprx_lane_eco,hold_slack_ns,0.018441
dprx_lane_eco,max_delays_ns,3.4125
dprx_lane_eco,period_ns,0.9434
dprx_lane_eco,power_mw,18.1641
dprx_lane_eco,setup_slack_ns,0.076871
dprx_lane_eco,synth_cells,17422
dprx_lane_eco,timed_endpoints,9709
dprx_lane_eco,wire_length_um,68084
