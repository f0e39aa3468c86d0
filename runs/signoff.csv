name,figure,value
rtu_queue,bench_box_units,2
rtu_queue,bench_cycles,22976
rtu_queue,bench_node_steps_per_kcycle,1495
rtu_queue,bench_steps_per_visit,5.36
rtu_queue,bench_sustained_end_ns,18107
rtu_queue,bench_sustained_start_ns,11477
rtu_queue,bench_treelet_loads,261
rtu_queue,cell_area_um2,3596.57
rtu_queue,core_area_um2,8377.67
rtu_queue,die_area_um2,8777.74
rtu_queue,excepted_endpoints,0
rtu_queue,exceptions,6
rtu_queue,hold_slack_ns,-0.000237
rtu_queue,period_ns,1.0667
rtu_queue,power_mw,22.0629
rtu_queue,setup_slack_ns,0.119717
rtu_queue,synth_cells,27102
rtu_queue,timed_endpoints,20867
rtu_queue,wire_length_um,189403
