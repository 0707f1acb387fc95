name,figure,value
corr,bench_bist_cycles,5126
corr,bench_block_samples,21
corr,bench_channels,18
corr,bench_dropped_samples,0
corr,bench_loop_update_cycles,18
corr,bench_sweep_cycles,126
corr,cell_area_um2,121984
corr,core_area_um2,280064
corr,die_area_um2,301931
corr,excepted_endpoints,1830
corr,exceptions,5
corr,hold_slack_ns,0.055327
corr,max_delays_ns,50
corr,period_ns,6.982
corr,power_mw,11.5387
corr,setup_slack_ns,0.435473
corr,synth_cells,6201
corr,timed_endpoints,7239
corr,wire_length_um,275021
