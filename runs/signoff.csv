name,figure,value
csu,bench_clip_cycles_per_vertex,15
csu,bench_clip_cycles_per_vertex_stress,1.8799
csu,bench_cycles,6532
csu,bench_fullload_tri_per_kcycle,310
csu,bench_idle_cycles,4000
csu,bench_idle_end_ns,3424.98
csu,bench_idle_start_ns,92.984
csu,bench_partial_arrival_per_kcycle,111.1
csu,bench_partial_end_ns,4745.19
csu,bench_partial_start_ns,276.14
csu,bench_partial_tri_per_kcycle,112.008
csu,bench_pipes,1
csu,bench_unclipped_latency_cycles,48
csu,bench_unclipped_tri_per_kcycle,333.333
csu,bench_workload_end_ns,5716.46
csu,bench_workload_start_ns,276.14
csu,cell_area_um2,27871.9
csu,core_area_um2,58378.3
csu,die_area_um2,60529.2
csu,excepted_endpoints,1016
csu,exceptions,16
csu,hold_slack_ns,0.013065
csu,max_delays_ns,1.23333
csu,period_ns,0.83333
csu,power_mw,238.61
csu,setup_slack_ns,0.017732
csu,synth_cells,145834
csu,timed_endpoints,138346
csu,unclipped_tri_per_kcycle_at_three_pipes,1000
csu,wire_length_um,1.25608e+06
csu_clock_gating,bench_clip_cycles_per_vertex,15
csu_clock_gating,bench_clip_cycles_per_vertex_stress,1.8799
csu_clock_gating,bench_cycles,6532
csu_clock_gating,bench_fullload_tri_per_kcycle,310
csu_clock_gating,bench_idle_cycles,4000
csu_clock_gating,bench_idle_end_ns,3424.98
csu_clock_gating,bench_idle_start_ns,92.984
csu_clock_gating,bench_partial_arrival_per_kcycle,111.1
csu_clock_gating,bench_partial_end_ns,4745.19
csu_clock_gating,bench_partial_start_ns,276.14
csu_clock_gating,bench_partial_tri_per_kcycle,112.008
csu_clock_gating,bench_pipes,1
csu_clock_gating,bench_unclipped_latency_cycles,48
csu_clock_gating,bench_unclipped_tri_per_kcycle,333.333
csu_clock_gating,bench_workload_end_ns,5716.46
csu_clock_gating,bench_workload_start_ns,276.14
csu_clock_gating,cell_area_um2,24419
csu_clock_gating,core_area_um2,58378.3
csu_clock_gating,die_area_um2,60529.2
csu_clock_gating,excepted_endpoints,1020
csu_clock_gating,exceptions,16
csu_clock_gating,hold_slack_ns,0.001461
csu_clock_gating,max_delays_ns,1.23333
csu_clock_gating,period_ns,0.83333
csu_clock_gating,power_mw,223.063
csu_clock_gating,setup_slack_ns,0.011229
csu_clock_gating,synth_cells,148431
csu_clock_gating,timed_endpoints,138570
csu_clock_gating,unclipped_tri_per_kcycle_at_three_pipes,1000
csu_clock_gating,wire_length_um,1.21475e+06
csu_eco,bench_clip_cycles_per_vertex,15
csu_eco,bench_clip_cycles_per_vertex_stress,1.8799
csu_eco,bench_cycles,6532
csu_eco,bench_fullload_tri_per_kcycle,310
csu_eco,bench_idle_cycles,4000
csu_eco,bench_idle_end_ns,3424.98
csu_eco,bench_idle_start_ns,92.984
csu_eco,bench_partial_arrival_per_kcycle,111.1
csu_eco,bench_partial_end_ns,4745.19
csu_eco,bench_partial_start_ns,276.14
csu_eco,bench_partial_tri_per_kcycle,112.008
csu_eco,bench_pipes,1
csu_eco,bench_unclipped_latency_cycles,48
csu_eco,bench_unclipped_tri_per_kcycle,333.333
csu_eco,bench_workload_end_ns,5716.46
csu_eco,bench_workload_start_ns,276.14
csu_eco,cell_area_um2,27878.6
csu_eco,core_area_um2,58378.3
csu_eco,die_area_um2,60529.2
csu_eco,excepted_endpoints,1020
csu_eco,exceptions,16
csu_eco,hold_slack_ns,0.013667
csu_eco,max_delays_ns,1.23333
csu_eco,period_ns,0.83333
csu_eco,power_mw,238.62
csu_eco,setup_slack_ns,0.008033
csu_eco,synth_cells,151271
csu_eco,timed_endpoints,138378
csu_eco,unclipped_tri_per_kcycle_at_three_pipes,1000
csu_eco,wire_length_um,1.2614e+06
csu_mend,bench_clip_cycles_per_vertex,15
csu_mend,bench_clip_cycles_per_vertex_stress,1.877
csu_mend,bench_cycles,6532
csu_mend,bench_fullload_tri_per_kcycle,310
csu_mend,bench_idle_cycles,4000
csu_mend,bench_idle_end_ns,3424.98
csu_mend,bench_idle_start_ns,92.984
csu_mend,bench_partial_arrival_per_kcycle,111.1
csu_mend,bench_partial_end_ns,4745.19
csu_mend,bench_partial_start_ns,276.14
csu_mend,bench_partial_tri_per_kcycle,112.008
csu_mend,bench_pipes,1
csu_mend,bench_stall_latency_cycles,48
csu_mend,bench_unclipped_latency_cycles,48
csu_mend,bench_unclipped_tri_per_kcycle,333.333
csu_mend,bench_workload_end_ns,5716.46
csu_mend,bench_workload_start_ns,276.14
csu_mend,cell_area_um2,24429.3
csu_mend,core_area_um2,58378.3
csu_mend,die_area_um2,60529.2
csu_mend,excepted_endpoints,1020
csu_mend,exceptions,16
csu_mend,hold_slack_ns,0.002084
csu_mend,max_delays_ns,1.23333
csu_mend,period_ns,0.83333
csu_mend,power_mw,223.171
csu_mend,setup_slack_ns,0.011642
csu_mend,synth_cells,148555
csu_mend,timed_endpoints,138572
csu_mend,unclipped_tri_per_kcycle_at_three_pipes,1000
csu_mend,wire_length_um,1.21605e+06
csu_recovery,bench_clip_cycles_per_vertex,15
csu_recovery,bench_clip_cycles_per_vertex_stress,1.8799
csu_recovery,bench_cycles,6532
csu_recovery,bench_fullload_tri_per_kcycle,310
csu_recovery,bench_idle_cycles,4000
csu_recovery,bench_idle_end_ns,3424.98
csu_recovery,bench_idle_start_ns,92.984
csu_recovery,bench_partial_arrival_per_kcycle,111.1
csu_recovery,bench_partial_end_ns,4745.19
csu_recovery,bench_partial_start_ns,276.14
csu_recovery,bench_partial_tri_per_kcycle,112.008
csu_recovery,bench_pipes,1
csu_recovery,bench_unclipped_latency_cycles,48
csu_recovery,bench_unclipped_tri_per_kcycle,333.333
csu_recovery,bench_workload_end_ns,5716.46
csu_recovery,bench_workload_start_ns,276.14
csu_recovery,cell_area_um2,24523.8
csu_recovery,core_area_um2,58378.3
csu_recovery,die_area_um2,60529.2
csu_recovery,excepted_endpoints,1020
csu_recovery,exceptions,16
csu_recovery,hold_slack_ns,0.002466
csu_recovery,max_delays_ns,1.23333
csu_recovery,period_ns,0.83333
csu_recovery,power_mw,229.369
csu_recovery,setup_slack_ns,0.010859
csu_recovery,synth_cells,148081
csu_recovery,timed_endpoints,138378
csu_recovery,unclipped_tri_per_kcycle_at_three_pipes,1000
csu_recovery,wire_length_um,1.21996e+06
