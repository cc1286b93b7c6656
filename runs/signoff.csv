name,figure,value
dce,bench_ontimes_per_cycle,64
dce,bench_traffic_end_ns,21820.5
dce,bench_traffic_start_ns,18924.6
dce,cell_area_um2,1303.82
dce,core_area_um2,92527.1
dce,die_area_um2,95446.8
dce,excepted_endpoints,128
dce,exceptions,9
dce,hold_slack_ns,0.013463
dce,max_delays_ns,10.943
dce,period_ns,0.943
dce,power_mw,81.7871
dce,setup_slack_ns,0.043302
dce,synth_cells,5167
dce,timed_endpoints,10958
dce,wire_length_um,276585
dce_eco,bench_ontimes_per_cycle,64
dce_eco,bench_traffic_end_ns,21820.5
dce_eco,bench_traffic_start_ns,18924.6
dce_eco,cell_area_um2,1303.82
dce_eco,core_area_um2,92527.1
dce_eco,die_area_um2,95446.8
dce_eco,excepted_endpoints,128
dce_eco,exceptions,9
dce_eco,hold_slack_ns,0.013463
dce_eco,max_delays_ns,10.943
dce_eco,period_ns,0.943
dce_eco,power_mw,81.8124
dce_eco,setup_slack_ns,0.043302
dce_eco,synth_cells,5167
dce_eco,timed_endpoints,10958
dce_eco,wire_length_um,276585
dce_lane,bench_ontimes_per_cycle,64
dce_lane,bench_traffic_end_ns,21820.5
dce_lane,bench_traffic_start_ns,18924.6
dce_lane,cell_area_um2,3645.07
dce_lane,core_area_um2,12214.5
dce_lane,die_area_um2,12720.3
dce_lane,excepted_endpoints,0
dce_lane,exceptions,1
dce_lane,hold_slack_ns,0.011211
dce_lane,period_ns,0.943
dce_lane,power_mw,12.4321
dce_lane,setup_slack_ns,0.036765
dce_lane,synth_cells,22722
dce_lane,timed_endpoints,17224
dce_lane,wire_length_um,141009
dce_lane_eco,bench_ontimes_per_cycle,64
dce_lane_eco,bench_traffic_end_ns,21820.5
dce_lane_eco,bench_traffic_start_ns,18924.6
dce_lane_eco,cell_area_um2,3651.17
dce_lane_eco,core_area_um2,12214.5
dce_lane_eco,die_area_um2,12720.3
dce_lane_eco,excepted_endpoints,0
dce_lane_eco,exceptions,1
dce_lane_eco,hold_slack_ns,0.011204
dce_lane_eco,period_ns,0.943
dce_lane_eco,power_mw,12.4371
dce_lane_eco,setup_slack_ns,0.036666
dce_lane_eco,synth_cells,22634
dce_lane_eco,timed_endpoints,17224
dce_lane_eco,wire_length_um,141585
dce_x,bench_ontimes_per_cycle,64
dce_x,bench_traffic_end_ns,21820.5
dce_x,bench_traffic_start_ns,18924.6
dce_x,cell_area_um2,1687.82
dce_x,core_area_um2,8981.28
dce_x,die_area_um2,9395.35
dce_x,excepted_endpoints,0
dce_x,exceptions,1
dce_x,hold_slack_ns,0.010639
dce_x,period_ns,0.943
dce_x,power_mw,27.873
dce_x,setup_slack_ns,0.030312
dce_x,synth_cells,8305
dce_x,timed_endpoints,12634
dce_x,wire_length_um,99484.5
dce_x_eco,bench_ontimes_per_cycle,64
dce_x_eco,bench_traffic_end_ns,21820.5
dce_x_eco,bench_traffic_start_ns,18924.6
dce_x_eco,cell_area_um2,1690.68
dce_x_eco,core_area_um2,8981.28
dce_x_eco,die_area_um2,9395.35
dce_x_eco,excepted_endpoints,0
dce_x_eco,exceptions,1
dce_x_eco,hold_slack_ns,0.010628
dce_x_eco,period_ns,0.943
dce_x_eco,power_mw,27.8767
dce_x_eco,setup_slack_ns,0.03022
dce_x_eco,synth_cells,8368
dce_x_eco,timed_endpoints,12634
dce_x_eco,wire_length_um,100032
