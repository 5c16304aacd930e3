name,figure,value
winchcombe,bench_report_cycles,15871
winchcombe,bench_vector_cycles,134
winchcombe,cell_area_um2,13367.4
winchcombe,core_area_um2,32204.9
winchcombe,die_area_um2,33872.8
winchcombe,excepted_endpoints,2424
winchcombe,exceptions,28
winchcombe,hold_slack_ns,0.004991
winchcombe,max_delays_ns,14.943
winchcombe,period_ns,0.943
winchcombe,power_mw,150.1
winchcombe,setup_slack_ns,0.010212
winchcombe,synth_cells,92876
winchcombe,timed_endpoints,38530
winchcombe,wire_length_um,641381
winchcombe_revb,bench_report_cycles,15871
winchcombe_revb,bench_vector_cycles,134
winchcombe_revb,cell_area_um2,13367.5
winchcombe_revb,core_area_um2,32204.9
winchcombe_revb,die_area_um2,33872.8
winchcombe_revb,eco_cells,183
winchcombe_revb,excepted_endpoints,2424
winchcombe_revb,exceptions,28
winchcombe_revb,hold_slack_ns,0.005249
winchcombe_revb,max_delays_ns,14.943
winchcombe_revb,period_ns,0.943
winchcombe_revb,power_mw,150.101
winchcombe_revb,setup_slack_ns,0.010318
winchcombe_revb,synth_cells,102842
winchcombe_revb,timed_endpoints,38530
winchcombe_revb,wire_length_um,646128
