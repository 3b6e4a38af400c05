name,figure,value
sorapiss_ilf,bench_active_end_ns,17109
sorapiss_ilf,bench_active_start_ns,3113
sorapiss_ilf,bench_backpressure_cycles_per_block,8
sorapiss_ilf,bench_cycles,23231
sorapiss_ilf,bench_cycles_per_block,7.985
sorapiss_ilf,bench_held_row_cycles_per_block,8.002
sorapiss_ilf,bench_segment_latency,54
sorapiss_ilf,bench_workload_latency,53
sorapiss_ilf,cell_area_um2,35576.8
sorapiss_ilf,core_area_um2,123676
sorapiss_ilf,die_area_um2,127203
sorapiss_ilf,excepted_endpoints,464
sorapiss_ilf,exceptions,16
sorapiss_ilf,hold_slack_ns,0.005751
sorapiss_ilf,max_delays_ns,11.2221
sorapiss_ilf,period_ns,0.7407
sorapiss_ilf,power_mw,138.518
sorapiss_ilf,setup_slack_ns,0.004897
sorapiss_ilf,synth_cells,186635
sorapiss_ilf,timed_endpoints,183089
sorapiss_ilf,wire_length_um,2.52065e+06
sorapiss_ilf_rev1,bench_active_end_ns,17109
sorapiss_ilf_rev1,bench_active_start_ns,3113
sorapiss_ilf_rev1,bench_backpressure_cycles_per_block,7.93
sorapiss_ilf_rev1,bench_cycles,23231
sorapiss_ilf_rev1,bench_cycles_per_block,7.985
sorapiss_ilf_rev1,bench_held_row_cycles_per_block,8.002
sorapiss_ilf_rev1,bench_segment_latency,54
sorapiss_ilf_rev1,bench_workload_latency,53
sorapiss_ilf_rev1,cell_area_um2,35598
sorapiss_ilf_rev1,core_area_um2,123676
sorapiss_ilf_rev1,die_area_um2,127203
sorapiss_ilf_rev1,excepted_endpoints,464
sorapiss_ilf_rev1,exceptions,16
sorapiss_ilf_rev1,hold_slack_ns,0.005739
sorapiss_ilf_rev1,max_delays_ns,11.2221
sorapiss_ilf_rev1,period_ns,0.7407
sorapiss_ilf_rev1,power_mw,138.548
sorapiss_ilf_rev1,setup_slack_ns,0.00495
sorapiss_ilf_rev1,synth_cells,186583
sorapiss_ilf_rev1,timed_endpoints,183129
sorapiss_ilf_rev1,wire_length_um,2.52373e+06
sorapiss_ilf_rev2,bench_active_end_ns,17109
sorapiss_ilf_rev2,bench_active_start_ns,3113
sorapiss_ilf_rev2,bench_backpressure_cycles_per_block,7.93
sorapiss_ilf_rev2,bench_cycles,23231
sorapiss_ilf_rev2,bench_cycles_per_block,7.985
sorapiss_ilf_rev2,bench_held_row_cycles_per_block,8.002
sorapiss_ilf_rev2,bench_segment_latency,54
sorapiss_ilf_rev2,bench_workload_latency,53
sorapiss_ilf_rev2,cell_area_um2,35610.6
sorapiss_ilf_rev2,core_area_um2,123676
sorapiss_ilf_rev2,die_area_um2,127203
sorapiss_ilf_rev2,excepted_endpoints,464
sorapiss_ilf_rev2,exceptions,16
sorapiss_ilf_rev2,hold_slack_ns,0.005739
sorapiss_ilf_rev2,max_delays_ns,11.2221
sorapiss_ilf_rev2,period_ns,0.7407
sorapiss_ilf_rev2,power_mw,138.569
sorapiss_ilf_rev2,setup_slack_ns,0.004663
sorapiss_ilf_rev2,synth_cells,186462
sorapiss_ilf_rev2,timed_endpoints,183133
sorapiss_ilf_rev2,wire_length_um,2.5308e+06
