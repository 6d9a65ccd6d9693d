name,figure,value
scppm_channel,bench_decode_cycles,91458
scppm_channel,bench_engines,1
scppm_channel,cell_area_um2,928793
scppm_channel,core_area_um2,4.15274e+06
scppm_channel,decode_cycles_two_engines,45729
scppm_channel,die_area_um2,4.24214e+06
scppm_channel,excepted_endpoints,10
scppm_channel,exceptions,10
scppm_channel,hold_slack_ns,0.065458
scppm_channel,max_delays_ns,26.085
scppm_channel,period_ns,8.695
scppm_channel,power_mw,45.3403
scppm_channel,setup_slack_ns,0.469441
scppm_channel,synth_cells,37143
scppm_channel,timed_endpoints,46751
scppm_channel,wire_length_um,2.75263e+06
scppm_channel_e2,bench_decode_cycles,46122
scppm_channel_e2,bench_engines,2
scppm_channel_e2,cell_area_um2,1.46067e+06
scppm_channel_e2,core_area_um2,5.02859e+06
scppm_channel_e2,die_area_um2,5.12691e+06
scppm_channel_e2,excepted_endpoints,10
scppm_channel_e2,exceptions,10
scppm_channel_e2,hold_slack_ns,0.053283
scppm_channel_e2,max_delays_ns,26.085
scppm_channel_e2,period_ns,8.695
scppm_channel_e2,power_mw,67.81
scppm_channel_e2,setup_slack_ns,0.707547
scppm_channel_e2,synth_cells,58039
scppm_channel_e2,timed_endpoints,73607
scppm_channel_e2,wire_length_um,4.01648e+06
scppm_channel_e2_dense,bench_decode_cycles,46122
scppm_channel_e2_dense,bench_engines,2
scppm_channel_e2_dense,cell_area_um2,1.45531e+06
scppm_channel_e2_dense,core_area_um2,4.33167e+06
scppm_channel_e2_dense,die_area_um2,4.42296e+06
scppm_channel_e2_dense,excepted_endpoints,10
scppm_channel_e2_dense,exceptions,10
scppm_channel_e2_dense,hold_slack_ns,0.05447
scppm_channel_e2_dense,max_delays_ns,26.085
scppm_channel_e2_dense,period_ns,8.695
scppm_channel_e2_dense,power_mw,67.3672
scppm_channel_e2_dense,setup_slack_ns,0.742737
scppm_channel_e2_dense,synth_cells,58039
scppm_channel_e2_dense,timed_endpoints,73607
scppm_channel_e2_dense,wire_length_um,3.92801e+06
scppm_channel_e2_dense_eco1,bench_decode_cycles,46122
scppm_channel_e2_dense_eco1,bench_engines,2
scppm_channel_e2_dense_eco1,cell_area_um2,1.46142e+06
scppm_channel_e2_dense_eco1,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco1,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco1,eco_cells_added,616
scppm_channel_e2_dense_eco1,eco_cells_resized,0
scppm_channel_e2_dense_eco1,eco_nets_rerouted,1347
scppm_channel_e2_dense_eco1,excepted_endpoints,10
scppm_channel_e2_dense_eco1,exceptions,10
scppm_channel_e2_dense_eco1,hold_slack_ns,0.05447
scppm_channel_e2_dense_eco1,max_delays_ns,26.085
scppm_channel_e2_dense_eco1,period_ns,8.695
scppm_channel_e2_dense_eco1,power_mw,67.3793
scppm_channel_e2_dense_eco1,setup_slack_ns,0.631435
scppm_channel_e2_dense_eco1,synth_cells,58314
scppm_channel_e2_dense_eco1,timed_endpoints,73607
scppm_channel_e2_dense_eco1,wire_length_um,3.94891e+06
scppm_channel_e2_dense_eco2,bench_decode_cycles,46122
scppm_channel_e2_dense_eco2,bench_engines,2
scppm_channel_e2_dense_eco2,cell_area_um2,1.49114e+06
scppm_channel_e2_dense_eco2,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco2,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco2,excepted_endpoints,10
scppm_channel_e2_dense_eco2,exceptions,10
scppm_channel_e2_dense_eco2,hold_slack_ns,0.055774
scppm_channel_e2_dense_eco2,max_delays_ns,26.085
scppm_channel_e2_dense_eco2,period_ns,8.695
scppm_channel_e2_dense_eco2,power_mw,67.3909
scppm_channel_e2_dense_eco2,setup_slack_ns,0.619408
scppm_channel_e2_dense_eco2,spare_cells_added,2226
scppm_channel_e2_dense_eco2,spare_nets_rerouted,770
scppm_channel_e2_dense_eco2,synth_cells,58314
scppm_channel_e2_dense_eco2,timed_endpoints,73607
scppm_channel_e2_dense_eco2,wire_length_um,3.96767e+06
scppm_channel_e2_dense_eco3,bench_decode_cycles,46122
scppm_channel_e2_dense_eco3,bench_engines,2
scppm_channel_e2_dense_eco3,cell_area_um2,1.49114e+06
scppm_channel_e2_dense_eco3,core_area_um2,4.33167e+06
scppm_channel_e2_dense_eco3,die_area_um2,4.42296e+06
scppm_channel_e2_dense_eco3,excepted_endpoints,10
scppm_channel_e2_dense_eco3,exceptions,10
scppm_channel_e2_dense_eco3,hold_slack_ns,0.048921
scppm_channel_e2_dense_eco3,max_delays_ns,26.085
scppm_channel_e2_dense_eco3,metal_nets_rerouted,28
scppm_channel_e2_dense_eco3,period_ns,8.695
scppm_channel_e2_dense_eco3,power_mw,67.4034
scppm_channel_e2_dense_eco3,setup_slack_ns,0.60948
scppm_channel_e2_dense_eco3,synth_cells,58052
scppm_channel_e2_dense_eco3,timed_endpoints,73612
scppm_channel_e2_dense_eco3,wire_length_um,3.97169e+06
