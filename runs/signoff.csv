name,figure,value
rtu_lane,bench_box_units,1
rtu_lane,bench_cycles,57882
rtu_lane,bench_node_steps_per_kcycle,980
rtu_lane,bench_steps_per_visit,5.36
rtu_lane,bench_sustained_end_ns,46263
rtu_lane,bench_sustained_start_ns,7063
rtu_lane,bench_treelet_loads,267
rtu_lane,bench_window_cycles,36773
rtu_lane,cell_area_um2,6246.29
rtu_lane,core_area_um2,15520.3
rtu_lane,die_area_um2,16076.3
rtu_lane,excepted_endpoints,24
rtu_lane,exceptions,8
rtu_lane,hold_slack_ns,-0.005677
rtu_lane,period_ns,1.0667
rtu_lane,power_mw,61.621
rtu_lane,setup_slack_ns,0.014204
rtu_lane,synth_cells,40467
rtu_lane,timed_endpoints,41135
rtu_lane,wire_length_um,306146
rtu_lane_eco,bench_box_units,1
rtu_lane_eco,bench_cycles,57882
rtu_lane_eco,bench_node_steps_per_kcycle,980
rtu_lane_eco,bench_steps_per_visit,5.36
rtu_lane_eco,bench_sustained_end_ns,46263
rtu_lane_eco,bench_sustained_start_ns,7063
rtu_lane_eco,bench_treelet_loads,267
rtu_lane_eco,bench_window_cycles,36773
rtu_lane_eco,cell_area_um2,6246.8
rtu_lane_eco,core_area_um2,15520.3
rtu_lane_eco,die_area_um2,16076.3
rtu_lane_eco,excepted_endpoints,24
rtu_lane_eco,exceptions,8
rtu_lane_eco,hold_slack_ns,0.005689
rtu_lane_eco,period_ns,1.0667
rtu_lane_eco,power_mw,61.6153
rtu_lane_eco,setup_slack_ns,0.014211
rtu_lane_eco,synth_cells,40467
rtu_lane_eco,timed_endpoints,41135
rtu_lane_eco,wire_length_um,306099
rtu_queue,cell_area_um2,3539.46
rtu_queue,core_area_um2,7480.76
rtu_queue,die_area_um2,7859.61
rtu_queue,excepted_endpoints,12
rtu_queue,exceptions,8
rtu_queue,hold_slack_ns,0.005919
rtu_queue,period_ns,1.0667
rtu_queue,power_mw,22.6484
rtu_queue,setup_slack_ns,0.104051
rtu_queue,synth_cells,26739
rtu_queue,timed_endpoints,20861
rtu_queue,wire_length_um,177611
rtu_queue_eco,cell_area_um2,3539.46
rtu_queue_eco,core_area_um2,7480.76
rtu_queue_eco,die_area_um2,7859.61
rtu_queue_eco,excepted_endpoints,12
rtu_queue_eco,exceptions,8
rtu_queue_eco,hold_slack_ns,0.005861
rtu_queue_eco,period_ns,1.0667
rtu_queue_eco,power_mw,22.6473
rtu_queue_eco,setup_slack_ns,0.103989
rtu_queue_eco,synth_cells,26739
rtu_queue_eco,timed_endpoints,20861
rtu_queue_eco,wire_length_um,177598
rtu_top,bench_box_units,1
rtu_top,bench_cycles,57882
rtu_top,bench_node_steps_per_kcycle,986
rtu_top,bench_steps_per_visit,5.36
rtu_top,bench_sustained_end_ns,46263
rtu_top,bench_sustained_start_ns,7063
rtu_top,bench_treelet_loads,267
rtu_top,bench_window_cycles,36773
rtu_top,cell_area_um2,7698.94
rtu_top,core_area_um2,119202
rtu_top,die_area_um2,120703
rtu_top,excepted_endpoints,2460
rtu_top,exceptions,14
rtu_top,hold_slack_ns,0.000767
rtu_top,max_delays_ns,11.0667
rtu_top,node_steps_per_kcycle_per_unit,986
rtu_top,period_ns,1.0667
rtu_top,power_mw,310.465
rtu_top,setup_slack_ns,-0.052053
rtu_top,synth_cells,52100
rtu_top,timed_endpoints,58097
rtu_top,wire_length_um,849297
rtu_top_eco,bench_box_units,1
rtu_top_eco,bench_cycles,57882
rtu_top_eco,bench_node_steps_per_kcycle,980
rtu_top_eco,bench_steps_per_visit,5.36
rtu_top_eco,bench_sustained_end_ns,46263
rtu_top_eco,bench_sustained_start_ns,7063
rtu_top_eco,bench_treelet_loads,267
rtu_top_eco,bench_window_cycles,36773
rtu_top_eco,cell_area_um2,7943.71
rtu_top_eco,core_area_um2,119202
rtu_top_eco,die_area_um2,120703
rtu_top_eco,excepted_endpoints,2597
rtu_top_eco,exceptions,17
rtu_top_eco,hold_slack_ns,0.005399
rtu_top_eco,max_delays_ns,11.0667
rtu_top_eco,node_steps_per_kcycle_per_unit,980
rtu_top_eco,period_ns,1.0667
rtu_top_eco,power_mw,312.898
rtu_top_eco,setup_slack_ns,0.007607
rtu_top_eco,synth_cells,52070
rtu_top_eco,timed_endpoints,58251
rtu_top_eco,wire_length_um,856723
