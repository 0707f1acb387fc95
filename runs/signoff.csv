name,figure,value
chip,bench_bist_cycles,5126
chip,bench_block_samples,21
chip,bench_channels,18
chip,bench_dropped_samples,0
chip,bench_loop_update_cycles,18
chip,bench_sweep_cycles,126
chip,cell_area_um2,793827
chip,core_area_um2,2.76065e+06
chip,die_area_um2,5.87578e+06
chip,excepted_endpoints,16744
chip,exceptions,23
chip,hold_slack_ns,0.058864
chip,max_delays_ns,56.982
chip,period_ns,6.982
chip,power_mw,63.7483
chip,setup_slack_ns,0.137734
chip,sweep_cycles_per_sample,6
chip,synth_cells,33006
chip,timed_endpoints,74339
chip,wire_length_um,3.69309e+06
chip24,bench_bist_cycles,5126
chip24,bench_block_samples,28
chip24,bench_channels,24
chip24,bench_dropped_samples,0
chip24,bench_loop_update_cycles,18
chip24,bench_sweep_cycles,168
chip24,cell_area_um2,837779
chip24,core_area_um2,2.94239e+06
chip24,die_area_um2,6.13553e+06
chip24,excepted_endpoints,18856
chip24,exceptions,23
chip24,hold_slack_ns,0.054721
chip24,max_delays_ns,56.982
chip24,period_ns,6.982
chip24,power_mw,67.8135
chip24,setup_slack_ns,0.243442
chip24,sweep_cycles_per_sample,6
chip24,synth_cells,35426
chip24,timed_endpoints,80718
chip24,wire_length_um,3.78541e+06
corr,bench_bist_cycles,5126
corr,bench_block_samples,21
corr,bench_channels,18
corr,bench_dropped_samples,0
corr,bench_loop_update_cycles,18
corr,bench_sweep_cycles,126
corr,cell_area_um2,121871
corr,core_area_um2,280064
corr,die_area_um2,301931
corr,excepted_endpoints,1830
corr,exceptions,5
corr,hold_slack_ns,0.057581
corr,max_delays_ns,50
corr,period_ns,6.982
corr,power_mw,11.4712
corr,setup_slack_ns,0.40791
corr,synth_cells,6201
corr,timed_endpoints,7239
corr,wire_length_um,275682
corr24,bench_bist_cycles,5126
corr24,bench_block_samples,28
corr24,bench_channels,24
corr24,bench_dropped_samples,0
corr24,bench_loop_update_cycles,18
corr24,bench_sweep_cycles,168
corr24,cell_area_um2,142537
corr24,core_area_um2,329706
corr24,die_area_um2,355056
corr24,excepted_endpoints,2124
corr24,exceptions,5
corr24,hold_slack_ns,0.060578
corr24,max_delays_ns,50
corr24,period_ns,6.982
corr24,power_mw,13.5494
corr24,setup_slack_ns,0.40841
corr24,synth_cells,7400
corr24,timed_endpoints,8268
corr24,wire_length_um,363220
