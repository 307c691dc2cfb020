name,figure,value
mullion_dec,bench_cycles,41199
mullion_dec,bench_dense_block_cycles,654
mullion_dec,bench_samples_per_cycle,2
mullion_dec,cell_area_um2,287173
mullion_dec,core_area_um2,484264
mullion_dec,die_area_um2,492172
mullion_dec,excepted_endpoints,1716
mullion_dec,exceptions,8
mullion_dec,hold_slack_ns,0.103932
mullion_dec,max_delays_ns,7
mullion_dec,period_ns,12
mullion_dec,power_mw,28.6851
mullion_dec,setup_slack_ns,0.023053
mullion_dec,synth_cells,32101
mullion_dec,timed_endpoints,19108
mullion_dec,wire_length_um,1.31583e+06
mullion_t1,bench_arbitration_wait_cycles,4
mullion_t1,bench_band_block_cycles,508
mullion_t1,bench_band_samples_per_cycle,8
mullion_t1,bench_bist_cycles,5150
mullion_t1,bench_cycles,10821
mullion_t1,bench_dense_block_cycles,659
mullion_t1,bench_read_latency_cycles,4
mullion_t1,bench_samples_per_cycle,8
mullion_t1,bench_window_end_ns,125910
mullion_t1,bench_window_start_ns,7146
mullion_t1,cell_area_um2,252994
mullion_t1,core_area_um2,6.94084e+06
mullion_t1,die_area_um2,6.97869e+06
mullion_t1,excepted_endpoints,683
mullion_t1,exceptions,23
mullion_t1,hold_slack_ns,0.098541
mullion_t1,max_delays_ns,12
mullion_t1,period_ns,12
mullion_t1,power_mw,241.536
mullion_t1,setup_slack_ns,0.221704
mullion_t1,synth_cells,11057
mullion_t1,timed_endpoints,22115
mullion_t1,wire_length_um,2.94417e+06
