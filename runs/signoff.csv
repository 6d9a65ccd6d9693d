name,figure,value
scppm_channel,bench_decode_cycles,91458
scppm_channel,bench_engines,1
scppm_channel,cell_area_um2,937453
scppm_channel,core_area_um2,4.15274e+06
scppm_channel,decode_cycles_two_engines,45729
scppm_channel,die_area_um2,4.24214e+06
scppm_channel,excepted_endpoints,10
scppm_channel,exceptions,10
scppm_channel,hold_slack_ns,0.054646
scppm_channel,max_delays_ns,26.085
scppm_channel,period_ns,8.695
scppm_channel,power_mw,45.3663
scppm_channel,setup_slack_ns,0.763237
scppm_channel,synth_cells,37828
scppm_channel,timed_endpoints,46739
scppm_channel,wire_length_um,2.7558e+06
scppm_channel_e2,bench_decode_cycles,46122
scppm_channel_e2,bench_engines,2
scppm_channel_e2,cell_area_um2,1.46283e+06
scppm_channel_e2,core_area_um2,5.02859e+06
scppm_channel_e2,die_area_um2,5.12691e+06
scppm_channel_e2,excepted_endpoints,10
scppm_channel_e2,exceptions,10
scppm_channel_e2,hold_slack_ns,0.062432
scppm_channel_e2,max_delays_ns,26.085
scppm_channel_e2,period_ns,8.695
scppm_channel_e2,power_mw,67.5526
scppm_channel_e2,setup_slack_ns,0.930357
scppm_channel_e2,synth_cells,57535
scppm_channel_e2,timed_endpoints,73595
scppm_channel_e2,wire_length_um,4.01852e+06
scppm_channel_e2_dense,bench_decode_cycles,46122
scppm_channel_e2_dense,bench_engines,2
scppm_channel_e2_dense,cell_area_um2,1.45415e+06
scppm_channel_e2_dense,core_area_um2,4.33167e+06
scppm_channel_e2_dense,die_area_um2,4.42296e+06
scppm_channel_e2_dense,excepted_endpoints,10
scppm_channel_e2_dense,exceptions,10
scppm_channel_e2_dense,hold_slack_ns,0.052123
scppm_channel_e2_dense,max_delays_ns,26.085
scppm_channel_e2_dense,period_ns,8.695
scppm_channel_e2_dense,power_mw,67.1593
scppm_channel_e2_dense,setup_slack_ns,0.599083
scppm_channel_e2_dense,synth_cells,57535
scppm_channel_e2_dense,timed_endpoints,73595
scppm_channel_e2_dense,wire_length_um,3.94342e+06
scppm_channel_e2_dense_eco1,bench_decode_cycles,46122
scppm_channel_e2_dense_eco1,bench_engines,2
scppm_channel_e2_dense_eco1,cell_area_um2,1.46013e+06
scppm_channel_e2_dense_eco1,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco1,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco1,eco_cells_added,600
scppm_channel_e2_dense_eco1,eco_cells_resized,0
scppm_channel_e2_dense_eco1,eco_nets_rerouted,1280
scppm_channel_e2_dense_eco1,excepted_endpoints,10
scppm_channel_e2_dense_eco1,exceptions,10
scppm_channel_e2_dense_eco1,hold_slack_ns,0.052122
scppm_channel_e2_dense_eco1,max_delays_ns,26.085
scppm_channel_e2_dense_eco1,period_ns,8.695
scppm_channel_e2_dense_eco1,power_mw,67.173
scppm_channel_e2_dense_eco1,setup_slack_ns,0.598529
scppm_channel_e2_dense_eco1,synth_cells,57926
scppm_channel_e2_dense_eco1,timed_endpoints,73595
scppm_channel_e2_dense_eco1,wire_length_um,3.9657e+06
scppm_channel_e2_dense_eco2,bench_decode_cycles,46122
scppm_channel_e2_dense_eco2,bench_engines,2
scppm_channel_e2_dense_eco2,cell_area_um2,1.49059e+06
scppm_channel_e2_dense_eco2,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco2,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco2,excepted_endpoints,10
scppm_channel_e2_dense_eco2,exceptions,10
scppm_channel_e2_dense_eco2,hold_slack_ns,0.05216
scppm_channel_e2_dense_eco2,max_delays_ns,26.085
scppm_channel_e2_dense_eco2,period_ns,8.695
scppm_channel_e2_dense_eco2,power_mw,67.1834
scppm_channel_e2_dense_eco2,setup_slack_ns,0.603549
scppm_channel_e2_dense_eco2,spare_cells_added,2282
scppm_channel_e2_dense_eco2,spare_nets_rerouted,741
scppm_channel_e2_dense_eco2,synth_cells,57926
scppm_channel_e2_dense_eco2,timed_endpoints,73595
scppm_channel_e2_dense_eco2,wire_length_um,3.98541e+06
scppm_channel_e2_dense_eco3,bench_decode_cycles,46122
scppm_channel_e2_dense_eco3,bench_engines,2
scppm_channel_e2_dense_eco3,cell_area_um2,1.49059e+06
scppm_channel_e2_dense_eco3,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco3,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco3,excepted_endpoints,10
scppm_channel_e2_dense_eco3,exceptions,10
scppm_channel_e2_dense_eco3,hold_slack_ns,0.05216
scppm_channel_e2_dense_eco3,max_delays_ns,26.085
scppm_channel_e2_dense_eco3,metal_nets_rerouted,37
scppm_channel_e2_dense_eco3,period_ns,8.695
scppm_channel_e2_dense_eco3,power_mw,67.1929
scppm_channel_e2_dense_eco3,setup_slack_ns,0.603547
scppm_channel_e2_dense_eco3,synth_cells,58198
scppm_channel_e2_dense_eco3,timed_endpoints,73600
scppm_channel_e2_dense_eco3,wire_length_um,3.99055e+06
