name,figure,value
sorapiss_ilf,bench_active_end_ns,17117
sorapiss_ilf,bench_active_start_ns,3113
sorapiss_ilf,bench_cycles,23247
sorapiss_ilf,bench_cycles_per_block,8.02
sorapiss_ilf,bench_segment_latency,87
sorapiss_ilf,cell_area_um2,34761.5
sorapiss_ilf,core_area_um2,123676
sorapiss_ilf,die_area_um2,127203
sorapiss_ilf,excepted_endpoints,464
sorapiss_ilf,exceptions,16
sorapiss_ilf,hold_slack_ns,0.002212
sorapiss_ilf,max_delays_ns,11.2221
sorapiss_ilf,period_ns,0.7407
sorapiss_ilf,power_mw,138.652
sorapiss_ilf,setup_slack_ns,-0.002354
sorapiss_ilf,synth_cells,180198
sorapiss_ilf,timed_endpoints,178455
sorapiss_ilf,wire_length_um,2.46363e+06
