name,figure,value
rpe,bench_fill_beats_per_cycle,1
rpe,bench_fill_latency_cycles,6
rpe,bench_fill_switch_beats_per_cycle,1
rpe,bench_spill_beats_per_cycle,1
rpe,bench_spill_fullpage_beats_per_cycle,1
rpe,cell_area_um2,11285.7
rpe,core_area_um2,23952.7
rpe,die_area_um2,25201.5
rpe,excepted_endpoints,64062
rpe,exceptions,27
rpe,hold_slack_ns,0.008626
rpe,max_delays_ns,15.909
rpe,period_ns,0.909
rpe,power_mw,51.7673
rpe,setup_slack_ns,0.005877
rpe,synth_cells,72507
rpe,timed_endpoints,68446
rpe,wire_length_um,518649
