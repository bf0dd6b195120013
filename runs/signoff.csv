name,figure,value
sfu_tile,bench_cycles,5568
sfu_tile,bench_div_latency,23
sfu_tile,bench_fairness_cycles,4749
sfu_tile,bench_fairness_spread,0.001
sfu_tile,bench_hold_other_results_per_cycle,4
sfu_tile,bench_recip_latency,17
sfu_tile,bench_reset_overlap_cycles,184124
sfu_tile,bench_results_per_cycle,4
sfu_tile,bench_stall_dispatch_cycles,3064
sfu_tile,bench_stall_dispatch_reads_set,22
sfu_tile,bench_stall_reads_set,12
sfu_tile,bench_window_end_ns,6750
sfu_tile,bench_window_start_ns,5470
sfu_tile,bench_worst_wait_cycles,37
sfu_tile,cell_area_um2,4022.24
sfu_tile,core_area_um2,6709.48
sfu_tile,die_area_um2,7076.43
sfu_tile,excepted_endpoints,0
sfu_tile,exceptions,2
sfu_tile,hold_slack_ns,0.001787
sfu_tile,period_ns,1.25
sfu_tile,power_mw,2.27709
sfu_tile,setup_slack_ns,0.062191
sfu_tile,synth_cells,27979
sfu_tile,timed_endpoints,7426
sfu_tile,wire_length_um,158731
sfu_top,bench_cycles,5568
sfu_top,bench_div_latency,23
sfu_top,bench_fairness_cycles,4749
sfu_top,bench_fairness_spread,0.001
sfu_top,bench_hold_other_results_per_cycle,4
sfu_top,bench_recip_latency,17
sfu_top,bench_reset_overlap_cycles,184124
sfu_top,bench_results_per_cycle,4
sfu_top,bench_stall_dispatch_cycles,3064
sfu_top,bench_stall_dispatch_reads_set,22
sfu_top,bench_stall_reads_set,12
sfu_top,bench_window_end_ns,6750
sfu_top,bench_window_start_ns,5470
sfu_top,bench_worst_wait_cycles,37
sfu_top,cell_area_um2,8082.54
sfu_top,core_area_um2,92946.3
sfu_top,die_area_um2,98238.4
sfu_top,excepted_endpoints,8
sfu_top,exceptions,6
sfu_top,hold_slack_ns,0.002406
sfu_top,max_delays_ns,3.75
sfu_top,period_ns,1.25
sfu_top,power_mw,49.4122
sfu_top,setup_slack_ns,0.010874
sfu_top,synth_cells,32840
sfu_top,timed_endpoints,47852
sfu_top,wire_length_um,1.10987e+06
