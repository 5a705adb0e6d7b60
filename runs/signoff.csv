name,figure,value
rau-base,bench_cycles,7189
rau-base,bench_lane_ops_in_per_cycle,4
rau-base,bench_lanes_executed_per_cycle,4
rau-base,bench_latency48_lane_ops_in_per_cycle,3.17
rau-base,bench_scatter_home_lane_ops_in_per_cycle,4
rau-base,bench_scatter_home_lanes_executed_per_cycle,4
rau-base,bench_scatter_lane_ops_in_per_cycle,4
rau-base,bench_workload_from_ns,1771.2
rau-base,bench_workload_to_ns,6055.2
rau-base,cell_area_um2,17869.4
rau-base,core_area_um2,44366.2
rau-base,die_area_um2,46252.3
rau-base,excepted_endpoints,436
rau-base,exceptions,16
rau-base,hold_slack_ns,0.000313
rau-base,logic_power_mw,41.8793
rau-base,max_delays_ns,0.952
rau-base,period_ns,0.952
rau-base,power_mw,299.166
rau-base,setup_slack_ns,0.008025
rau-base,synth_cells,100938
rau-base,timed_endpoints,90268
rau-base,wire_length_um,1.0886e+06
rau-drop,bench_cycles,7194
rau-drop,bench_float_fifo_hold_1_lanes_cycles,1
rau-drop,bench_float_fifo_hold_2_lanes_cycles,3
rau-drop,bench_float_fifo_hold_3_lanes_cycles,5
rau-drop,bench_float_fifo_hold_4_lanes_cycles,7
rau-drop,bench_float_fifo_hold_warp_cycles,63
rau-drop,bench_float_lane_ops_in_per_cycle,4
rau-drop,bench_float_read_to_write_cycles,3
rau-drop,bench_lane_ops_in_per_cycle,4
rau-drop,bench_lanes_executed_per_cycle,4
rau-drop,bench_latency48_lane_ops_in_per_cycle,3.237
rau-drop,bench_scatter_home_lane_ops_in_per_cycle,4
rau-drop,bench_scatter_home_lanes_executed_per_cycle,4
rau-drop,bench_scatter_lane_ops_in_per_cycle,4
rau-drop,bench_workload_float_read_to_write_cycles,3
rau-drop,bench_workload_from_ns,1771.2
rau-drop,bench_workload_to_ns,6055.2
rau-drop,cell_area_um2,19009.3
rau-drop,core_area_um2,44366.2
rau-drop,die_area_um2,46252.3
rau-drop,drop_logic_growth_pct,8.01185
rau-drop,excepted_endpoints,436
rau-drop,exceptions,16
rau-drop,hold_slack_ns,0.004821
rau-drop,logic_power_mw,45.8474
rau-drop,max_delays_ns,0.952
rau-drop,period_ns,0.952
rau-drop,power_mw,303.155
rau-drop,setup_slack_ns,0.012031
rau-drop,synth_cells,109025
rau-drop,timed_endpoints,94106
rau-drop,wire_length_um,1.09396e+06
