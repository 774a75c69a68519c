name,figure,value
gsu,bench_drain_latency_cycles,11
gsu,bench_misaligned_gather_beats_per_kcycle,332
gsu,bench_mixed_end_ns,21599
gsu,bench_mixed_start_ns,4075
gsu,bench_scatter_beats_per_kcycle,505
gsu,bench_stream_beats_per_kcycle,1000
gsu,cell_area_um2,10807.1
gsu,core_area_um2,40352.8
gsu,die_area_um2,42107
gsu,excepted_endpoints,8844
gsu,exceptions,15
gsu,hold_slack_ns,0.007071
gsu,max_delays_ns,9.943
gsu,period_ns,0.943
gsu,power_mw,95.013
gsu,setup_slack_ns,0.011683
gsu,synth_cells,65446
gsu,timed_endpoints,62223
gsu,wire_length_um,601532
gsu_b,bench_drain_latency_cycles,11
gsu_b,bench_misaligned_gather_beats_per_kcycle,330
gsu_b,bench_mixed_end_ns,21806
gsu_b,bench_mixed_start_ns,4075
gsu_b,bench_scatter_beats_per_kcycle,505
gsu_b,bench_stream_beats_per_kcycle,1000
gsu_b,cell_area_um2,10807.1
gsu_b,core_area_um2,40352.8
gsu_b,die_area_um2,42107
gsu_b,excepted_endpoints,8846
gsu_b,exceptions,15
gsu_b,hold_slack_ns,0.00707
gsu_b,max_delays_ns,9.943
gsu_b,period_ns,0.943
gsu_b,power_mw,94.927
gsu_b,setup_slack_ns,0.012032
gsu_b,synth_cells,67009
gsu_b,timed_endpoints,62225
gsu_b,wire_length_um,601647
