name,figure,value
txs_slice,bench_cycles,7969
txs_slice,bench_tx_packets_per_kcycle,333
txs_slice,bench_tx_words_per_kcycle,1000
txs_slice,bench_window_from_ns,2178
txs_slice,bench_window_to_ns,8851
txs_slice,cell_area_um2,12445.7
txs_slice,core_area_um2,35935.7
txs_slice,die_area_um2,36803.6
txs_slice,excepted_endpoints,7805
txs_slice,exceptions,15
txs_slice,hold_slack_ns,0.009128
txs_slice,max_delays_ns,1.111
txs_slice,period_ns,1.111
txs_slice,power_mw,68.0677
txs_slice,setup_slack_ns,-0.120152
txs_slice,synth_cells,64011
txs_slice,timed_endpoints,124416
txs_slice,wire_length_um,842026
txs_top,bench_cycles,8593
txs_top,bench_tx_words_per_kcycle,4051
txs_top,bench_window_from_ns,6207
txs_top,bench_window_to_ns,9545
txs_top,cell_area_um2,10260.9
txs_top,core_area_um2,482678
txs_top,die_area_um2,486131
txs_top,excepted_endpoints,29199
txs_top,exceptions,42
txs_top,hold_slack_ns,0.004444
txs_top,max_delays_ns,17.333
txs_top,multicycles,17
txs_top,period_ns,1.111
txs_top,power_mw,598.834
txs_top,setup_slack_ns,-0.552893
txs_top,synth_cells,21011
txs_top,timed_endpoints,99355
txs_top,wire_length_um,2.16777e+06
