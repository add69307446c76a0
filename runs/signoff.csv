name,figure,value
igloo_ifu,bench_redirect_to_packet_cycles,4
igloo_ifu,bench_seq_end_ns,242882
igloo_ifu,bench_seq_packets_per_kcycle,1000
igloo_ifu,bench_seq_start_ns,240882
igloo_ifu,bench_stale_replay_cycles,2
igloo_ifu,bench_taken_hit_bubbles,1
igloo_ifu,bench_wfi_end_ns,253954
igloo_ifu,bench_wfi_start_ns,243953
igloo_ifu,cell_area_um2,925117
igloo_ifu,core_area_um2,3.28632e+06
igloo_ifu,die_area_um2,3.45913e+06
igloo_ifu,excepted_endpoints,13712
igloo_ifu,exceptions,12
igloo_ifu,hold_slack_ns,0.031286
igloo_ifu,max_delays_ns,58.333
igloo_ifu,period_ns,8.333
igloo_ifu,power_mw,58.068
igloo_ifu,setup_slack_ns,0.150815
igloo_ifu,synth_cells,37115
igloo_ifu,timed_endpoints,43744
igloo_ifu,wire_length_um,3.69814e+06
igloo_ifu_eco,bench_redirect_to_packet_cycles,4
igloo_ifu_eco,bench_seq_end_ns,242882
igloo_ifu_eco,bench_seq_packets_per_kcycle,1000
igloo_ifu_eco,bench_seq_start_ns,240882
igloo_ifu_eco,bench_stale_replay_cycles,2
igloo_ifu_eco,bench_taken_hit_bubbles,1
igloo_ifu_eco,bench_wfi_end_ns,253954
igloo_ifu_eco,bench_wfi_start_ns,243953
igloo_ifu_eco,cell_area_um2,927835
igloo_ifu_eco,core_area_um2,3.28632e+06
igloo_ifu_eco,die_area_um2,3.45913e+06
igloo_ifu_eco,excepted_endpoints,13712
igloo_ifu_eco,exceptions,12
igloo_ifu_eco,hold_slack_ns,0.051512
igloo_ifu_eco,max_delays_ns,58.333
igloo_ifu_eco,period_ns,8.333
igloo_ifu_eco,power_mw,58.0776
igloo_ifu_eco,setup_slack_ns,0.144829
igloo_ifu_eco,synth_cells,37115
igloo_ifu_eco,timed_endpoints,43744
igloo_ifu_eco,touched_cells_pct,0.643068
igloo_ifu_eco,wire_length_um,3.70053e+06
igloo_ifu_square,bench_redirect_to_packet_cycles,4
igloo_ifu_square,bench_seq_end_ns,242882
igloo_ifu_square,bench_seq_packets_per_kcycle,1000
igloo_ifu_square,bench_seq_start_ns,240882
igloo_ifu_square,bench_stale_replay_cycles,2
igloo_ifu_square,bench_taken_hit_bubbles,1
igloo_ifu_square,bench_wfi_end_ns,253954
igloo_ifu_square,bench_wfi_start_ns,243953
igloo_ifu_square,cell_area_um2,916733
igloo_ifu_square,core_area_um2,3.28943e+06
igloo_ifu_square,die_area_um2,3.45915e+06
igloo_ifu_square,excepted_endpoints,13708
igloo_ifu_square,exceptions,12
igloo_ifu_square,hold_slack_ns,0.039167
igloo_ifu_square,max_delays_ns,58.333
igloo_ifu_square,period_ns,8.333
igloo_ifu_square,power_mw,60.7242
igloo_ifu_square,setup_slack_ns,0.180176
igloo_ifu_square,synth_cells,37115
igloo_ifu_square,timed_endpoints,43742
igloo_ifu_square,wire_length_um,3.67513e+06
