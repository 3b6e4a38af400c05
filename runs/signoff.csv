name,figure,value
sorapiss_ilf,bench_active_end_ns,17117
sorapiss_ilf,bench_active_start_ns,3113
sorapiss_ilf,bench_backpressure_cycles_per_block,8
sorapiss_ilf,bench_cycles,23247
sorapiss_ilf,bench_cycles_per_block,7.988
sorapiss_ilf,bench_held_row_cycles_per_block,8.001
sorapiss_ilf,bench_segment_latency,83
sorapiss_ilf,cell_area_um2,34244
sorapiss_ilf,core_area_um2,123676
sorapiss_ilf,die_area_um2,127203
sorapiss_ilf,hold_slack_ns,0.002736
sorapiss_ilf,period_ns,0.7407
sorapiss_ilf,power_mw,137.541
sorapiss_ilf,setup_slack_ns,0.003976
sorapiss_ilf,synth_cells,180794
sorapiss_ilf,wire_length_um,2.39673e+06
