name,figure,value
winchcombe,bench_report_cycles,15871
winchcombe,bench_vector_cycles,134
winchcombe,cell_area_um2,13327.4
winchcombe,core_area_um2,32204.9
winchcombe,die_area_um2,33872.8
winchcombe,excepted_endpoints,2396
winchcombe,exceptions,28
winchcombe,hold_slack_ns,0.003741
winchcombe,max_delays_ns,14.943
winchcombe,period_ns,0.943
winchcombe,power_mw,149.952
winchcombe,setup_slack_ns,0.02054
winchcombe,synth_cells,93219
winchcombe,timed_endpoints,38530
winchcombe,wire_length_um,641747
