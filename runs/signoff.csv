name,figure,value
cgh_partition,bench_bist_cycles,5167
cgh_partition,bench_busy_end_ns,83556
cgh_partition,bench_busy_start_ns,26835
cgh_partition,bench_iteration_cycles,8606
cgh_partition,bench_subframe_overhead_cycles,227
cgh_partition,cell_area_um2,8822.15
cgh_partition,core_area_um2,28956.6
cgh_partition,die_area_um2,29902.8
cgh_partition,excepted_endpoints,0
cgh_partition,exceptions,4
cgh_partition,hold_slack_ns,0.010524
cgh_partition,period_ns,0.943
cgh_partition,power_mw,85.3725
cgh_partition,setup_slack_ns,0.038125
cgh_partition,synth_cells,55164
cgh_partition,timed_endpoints,31426
cgh_partition,wire_length_um,274444
