name,figure,value
rau-base,bench_cycles,7189
rau-base,bench_lane_ops_in_per_cycle,4
rau-base,bench_lanes_executed_per_cycle,4
rau-base,bench_latency48_lane_ops_in_per_cycle,3.143
rau-base,bench_scatter_home_lane_ops_in_per_cycle,4
rau-base,bench_scatter_home_lanes_executed_per_cycle,4
rau-base,bench_scatter_lane_ops_in_per_cycle,4
rau-base,bench_workload_from_ns,1771.2
rau-base,bench_workload_to_ns,6055.2
rau-base,cell_area_um2,17949.5
rau-base,core_area_um2,44366.2
rau-base,die_area_um2,46252.3
rau-base,excepted_endpoints,436
rau-base,exceptions,16
rau-base,hold_slack_ns,0.005664
rau-base,logic_power_mw,42.1363
rau-base,max_delays_ns,0.952
rau-base,period_ns,0.952
rau-base,power_mw,299.384
rau-base,setup_slack_ns,0.013698
rau-base,synth_cells,101319
rau-base,timed_endpoints,90446
rau-base,wire_length_um,1.08037e+06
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
rau-drop,bench_latency48_lane_ops_in_per_cycle,3.223
rau-drop,bench_scatter_home_lane_ops_in_per_cycle,4
rau-drop,bench_scatter_home_lanes_executed_per_cycle,4
rau-drop,bench_scatter_lane_ops_in_per_cycle,4
rau-drop,bench_workload_float_read_to_write_cycles,3
rau-drop,bench_workload_from_ns,1771.2
rau-drop,bench_workload_to_ns,6055.2
rau-drop,cell_area_um2,19032.7
rau-drop,core_area_um2,44366.2
rau-drop,die_area_um2,46252.3
rau-drop,drop_logic_growth_pct,7.44678
rau-drop,excepted_endpoints,436
rau-drop,exceptions,16
rau-drop,hold_slack_ns,0.003095
rau-drop,logic_power_mw,46.4759
rau-drop,max_delays_ns,0.952
rau-drop,period_ns,0.952
rau-drop,power_mw,303.75
rau-drop,setup_slack_ns,0.006582
rau-drop,synth_cells,108864
rau-drop,timed_endpoints,94284
rau-drop,wire_length_um,1.09292e+06
