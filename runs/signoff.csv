name,figure,value
cgh_partition,bench_bist_cycles,5169
cgh_partition,bench_busy_end_ns,83556
cgh_partition,bench_busy_start_ns,26835
cgh_partition,bench_iteration_cycles,8606
cgh_partition,bench_subframe_overhead_cycles,227
cgh_partition,cell_area_um2,8899.06
cgh_partition,core_area_um2,29057.1
cgh_partition,die_area_um2,30004.5
cgh_partition,excepted_endpoints,0
cgh_partition,exceptions,3
cgh_partition,hold_slack_ns,0.008778
cgh_partition,period_ns,0.943
cgh_partition,power_mw,95.1812
cgh_partition,setup_slack_ns,0.037458
cgh_partition,synth_cells,55882
cgh_partition,timed_endpoints,31427
cgh_partition,wire_length_um,265665
cgh_top,bench_bist_cycles,5169
cgh_top,bench_busy_end_ns,83556
cgh_top,bench_busy_start_ns,26835
cgh_top,bench_iteration_cycles,8606
cgh_top,bench_subframe_overhead_cycles,227
cgh_top,cell_area_um2,3833.69
cgh_top,core_area_um2,292730
cgh_top,die_area_um2,304380
cgh_top,excepted_endpoints,8
cgh_top,exceptions,5
cgh_top,hold_slack_ns,0.006273
cgh_top,iterations_per_subframe,28.4852
cgh_top,max_delays_ns,10.943
cgh_top,period_ns,0.943
cgh_top,power_mw,783.617
cgh_top,setup_slack_ns,0.007978
cgh_top,synth_cells,16639
cgh_top,timed_endpoints,20329
cgh_top,wire_length_um,483009
