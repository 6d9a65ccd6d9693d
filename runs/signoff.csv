name,figure,value
scppm_channel,bench_decode_cycles,91458
scppm_channel,bench_engines,1
scppm_channel,cell_area_um2,933826
scppm_channel,core_area_um2,4.15274e+06
scppm_channel,decode_cycles_two_engines,45729
scppm_channel,die_area_um2,4.24214e+06
scppm_channel,excepted_endpoints,10
scppm_channel,exceptions,10
scppm_channel,hold_slack_ns,0.0542
scppm_channel,max_delays_ns,26.085
scppm_channel,period_ns,8.695
scppm_channel,power_mw,44.6857
scppm_channel,setup_slack_ns,0.716757
scppm_channel,synth_cells,37828
scppm_channel,timed_endpoints,46739
scppm_channel,wire_length_um,2.68881e+06
scppm_channel_e2,bench_decode_cycles,46122
scppm_channel_e2,bench_engines,2
scppm_channel_e2,cell_area_um2,1.45737e+06
scppm_channel_e2,core_area_um2,5.02859e+06
scppm_channel_e2,die_area_um2,5.12691e+06
scppm_channel_e2,excepted_endpoints,10
scppm_channel_e2,exceptions,10
scppm_channel_e2,hold_slack_ns,0.061348
scppm_channel_e2,max_delays_ns,26.085
scppm_channel_e2,period_ns,8.695
scppm_channel_e2,power_mw,67.4089
scppm_channel_e2,setup_slack_ns,0.746587
scppm_channel_e2,synth_cells,57535
scppm_channel_e2,timed_endpoints,73595
scppm_channel_e2,wire_length_um,3.99994e+06
scppm_channel_e2_dense,bench_decode_cycles,46122
scppm_channel_e2_dense,bench_engines,2
scppm_channel_e2_dense,cell_area_um2,1.45854e+06
scppm_channel_e2_dense,core_area_um2,4.33167e+06
scppm_channel_e2_dense,die_area_um2,4.42296e+06
scppm_channel_e2_dense,excepted_endpoints,10
scppm_channel_e2_dense,exceptions,10
scppm_channel_e2_dense,hold_slack_ns,0.052374
scppm_channel_e2_dense,max_delays_ns,26.085
scppm_channel_e2_dense,period_ns,8.695
scppm_channel_e2_dense,power_mw,67.5177
scppm_channel_e2_dense,setup_slack_ns,0.918264
scppm_channel_e2_dense,synth_cells,57535
scppm_channel_e2_dense,timed_endpoints,73595
scppm_channel_e2_dense,wire_length_um,3.8964e+06
scppm_channel_e2_dense_eco1,bench_decode_cycles,46122
scppm_channel_e2_dense_eco1,bench_engines,2
scppm_channel_e2_dense_eco1,cell_area_um2,1.46457e+06
scppm_channel_e2_dense_eco1,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco1,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco1,eco_cells_added,606
scppm_channel_e2_dense_eco1,eco_cells_resized,0
scppm_channel_e2_dense_eco1,eco_nets_rerouted,1304
scppm_channel_e2_dense_eco1,excepted_endpoints,10
scppm_channel_e2_dense_eco1,exceptions,10
scppm_channel_e2_dense_eco1,hold_slack_ns,0.052234
scppm_channel_e2_dense_eco1,max_delays_ns,26.085
scppm_channel_e2_dense_eco1,period_ns,8.695
scppm_channel_e2_dense_eco1,power_mw,67.5291
scppm_channel_e2_dense_eco1,setup_slack_ns,0.919514
scppm_channel_e2_dense_eco1,synth_cells,57926
scppm_channel_e2_dense_eco1,timed_endpoints,73595
scppm_channel_e2_dense_eco1,wire_length_um,3.91383e+06
scppm_channel_e2_dense_eco2,bench_decode_cycles,46122
scppm_channel_e2_dense_eco2,bench_engines,2
scppm_channel_e2_dense_eco2,cell_area_um2,1.49485e+06
scppm_channel_e2_dense_eco2,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco2,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco2,excepted_endpoints,10
scppm_channel_e2_dense_eco2,exceptions,10
scppm_channel_e2_dense_eco2,hold_slack_ns,0.052102
scppm_channel_e2_dense_eco2,max_delays_ns,26.085
scppm_channel_e2_dense_eco2,period_ns,8.695
scppm_channel_e2_dense_eco2,power_mw,67.5389
scppm_channel_e2_dense_eco2,setup_slack_ns,0.91737
scppm_channel_e2_dense_eco2,spare_cells_added,2268
scppm_channel_e2_dense_eco2,spare_nets_rerouted,750
scppm_channel_e2_dense_eco2,synth_cells,57926
scppm_channel_e2_dense_eco2,timed_endpoints,73595
scppm_channel_e2_dense_eco2,wire_length_um,3.9334e+06
scppm_channel_e2_dense_eco3,bench_decode_cycles,46122
scppm_channel_e2_dense_eco3,bench_engines,2
scppm_channel_e2_dense_eco3,cell_area_um2,1.49485e+06
scppm_channel_e2_dense_eco3,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco3,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco3,excepted_endpoints,10
scppm_channel_e2_dense_eco3,exceptions,10
scppm_channel_e2_dense_eco3,hold_slack_ns,0.052102
scppm_channel_e2_dense_eco3,max_delays_ns,26.085
scppm_channel_e2_dense_eco3,metal_nets_rerouted,28
scppm_channel_e2_dense_eco3,period_ns,8.695
scppm_channel_e2_dense_eco3,power_mw,67.5493
scppm_channel_e2_dense_eco3,setup_slack_ns,0.917371
scppm_channel_e2_dense_eco3,synth_cells,58198
scppm_channel_e2_dense_eco3,timed_endpoints,73600
scppm_channel_e2_dense_eco3,wire_length_um,3.937e+06
