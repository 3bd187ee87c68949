name,figure,value
pnc,bench_cycles,3507
pnc,bench_loop_delay,6
pnc,bench_steady_end_ns,3117.2
pnc,bench_steady_start_ns,479
pnc,bench_symbols_per_cycle,16
pnc,bench_workload_steps,2969
pnc,cell_area_um2,5861.9
pnc,core_area_um2,13060.6
pnc,die_area_um2,13566
pnc,excepted_endpoints,1477
pnc,exceptions,14
pnc,hold_slack_ns,0.007501
pnc,max_delays_ns,15.8889
pnc,period_ns,0.888889
pnc,power_mw,71.8644
pnc,setup_slack_ns,0.035988
pnc,synth_cells,35739
pnc,timed_endpoints,25442
pnc,wire_length_um,205007
pnc_12,bench_cycles,3507
pnc_12,bench_loop_delay,6
pnc_12,bench_steady_end_ns,3117.2
pnc_12,bench_steady_start_ns,479
pnc_12,bench_symbols_per_cycle,16
pnc_12,bench_workload_steps,2969
pnc_12,cell_area_um2,5820.67
pnc_12,core_area_um2,13060.6
pnc_12,die_area_um2,13566
pnc_12,excepted_endpoints,1483
pnc_12,exceptions,14
pnc_12,hold_slack_ns,0.008448
pnc_12,logic_power_mw,23.1202
pnc_12,max_delays_ns,15.8889
pnc_12,period_ns,0.888889
pnc_12,power_mw,70.3699
pnc_12,setup_slack_ns,0.026985
pnc_12,synth_cells,35840
pnc_12,timed_endpoints,25466
pnc_12,wire_length_um,206652
pnc_13,bench_cycles,3507
pnc_13,bench_loop_delay,6
pnc_13,bench_steady_end_ns,3117.2
pnc_13,bench_steady_start_ns,479
pnc_13,bench_symbols_per_cycle,16
pnc_13,bench_workload_steps,2969
pnc_13,cell_area_um2,5817.45
pnc_13,core_area_um2,11230.1
pnc_13,die_area_um2,11699
pnc_13,excepted_endpoints,1483
pnc_13,exceptions,14
pnc_13,hold_slack_ns,0.007303
pnc_13,logic_power_mw,23.085
pnc_13,max_delays_ns,15.8889
pnc_13,period_ns,0.888889
pnc_13,power_mw,70.3494
pnc_13,setup_slack_ns,0.034397
pnc_13,synth_cells,35840
pnc_13,timed_endpoints,25466
pnc_13,wire_length_um,194153
pnc_14,bench_cycles,3563
pnc_14,bench_loop_delay,6
pnc_14,bench_steady_end_ns,2850.3
pnc_14,bench_steady_start_ns,475.9
pnc_14,bench_symbols_per_cycle,16
pnc_14,bench_workload_steps,2969
pnc_14,cell_area_um2,5932.12
pnc_14,core_area_um2,13060.6
pnc_14,die_area_um2,13566
pnc_14,excepted_endpoints,1483
pnc_14,exceptions,14
pnc_14,hold_slack_ns,0.008458
pnc_14,logic_power_mw,26.6456
pnc_14,max_delays_ns,15.8
pnc_14,period_ns,0.8
pnc_14,power_mw,76.986
pnc_14,setup_slack_ns,0.026334
pnc_14,synth_cells,35627
pnc_14,timed_endpoints,25524
pnc_14,wire_length_um,210340
pnc_15,bench_cycles,3563
pnc_15,bench_loop_delay,6
pnc_15,bench_steady_end_ns,2850.3
pnc_15,bench_steady_start_ns,475.9
pnc_15,bench_symbols_per_cycle,16
pnc_15,bench_workload_steps,2969
pnc_15,cell_area_um2,5932.12
pnc_15,core_area_um2,13060.6
pnc_15,die_area_um2,13566
pnc_15,excepted_endpoints,1065
pnc_15,exceptions,14
pnc_15,hold_slack_ns,0.008492
pnc_15,logic_power_mw,26.648
pnc_15,max_delays_ns,15.8
pnc_15,period_ns,0.8
pnc_15,power_mw,76.9885
pnc_15,setup_slack_ns,0.026334
pnc_15,synth_cells,35557
pnc_15,timed_endpoints,25530
pnc_15,wire_length_um,211089
pnc_16,bench_cycles,3507
pnc_16,bench_loop_delay,6
pnc_16,bench_steady_end_ns,3117.2
pnc_16,bench_steady_start_ns,479
pnc_16,bench_symbols_per_cycle,16
pnc_16,bench_workload_steps,2969
pnc_16,cell_area_um2,5831.68
pnc_16,core_area_um2,10500.5
pnc_16,die_area_um2,10954.1
pnc_16,excepted_endpoints,1055
pnc_16,exceptions,14
pnc_16,hold_slack_ns,0.008922
pnc_16,logic_power_mw,22.9807
pnc_16,max_delays_ns,15.8889
pnc_16,period_ns,0.888889
pnc_16,power_mw,70.2194
pnc_16,setup_slack_ns,0.035213
pnc_16,synth_cells,35409
pnc_16,timed_endpoints,25428
pnc_16,wire_length_um,185959
pnc_eco,bench_cycles,3507
pnc_eco,bench_loop_delay,6
pnc_eco,bench_steady_end_ns,3117.2
pnc_eco,bench_steady_start_ns,479
pnc_eco,bench_symbols_per_cycle,16
pnc_eco,bench_workload_steps,2969
pnc_eco,cell_area_um2,5869.72
pnc_eco,core_area_um2,13060.6
pnc_eco,die_area_um2,13566
pnc_eco,excepted_endpoints,1483
pnc_eco,exceptions,14
pnc_eco,hold_slack_ns,0.007496
pnc_eco,max_delays_ns,15.8889
pnc_eco,period_ns,0.888889
pnc_eco,power_mw,71.8833
pnc_eco,setup_slack_ns,0.035984
pnc_eco,synth_cells,35840
pnc_eco,timed_endpoints,25466
pnc_eco,wire_length_um,206622
