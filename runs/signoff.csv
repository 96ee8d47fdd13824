name,figure,value
txs_slice,bench_cycles,7969
txs_slice,bench_tx_packets_per_kcycle,333
txs_slice,bench_tx_words_per_kcycle,1000
txs_slice,bench_window_from_ns,2178
txs_slice,bench_window_to_ns,8851
txs_slice,cell_area_um2,11445.5
txs_slice,core_area_um2,34515.3
txs_slice,die_area_um2,35371.6
txs_slice,excepted_endpoints,7549
txs_slice,exceptions,15
txs_slice,hold_slack_ns,0.008667
txs_slice,max_delays_ns,1.111
txs_slice,period_ns,1.111
txs_slice,power_mw,63.3314
txs_slice,setup_slack_ns,-0.045385
txs_slice,synth_cells,58951
txs_slice,timed_endpoints,117559
txs_slice,wire_length_um,742242
