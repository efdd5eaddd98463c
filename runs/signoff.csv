name,figure,value
fae_engine,bench_pass_cycles,2
fae_engine,bench_updates_per_cycle,2
fae_engine,cell_area_um2,5790.56
fae_engine,core_area_um2,75947.5
fae_engine,die_area_um2,78320
fae_engine,excepted_endpoints,2412
fae_engine,exceptions,16
fae_engine,hold_slack_ns,0.009929
fae_engine,max_delays_ns,13.5
fae_engine,period_ns,1
fae_engine,power_mw,309.427
fae_engine,setup_slack_ns,0.045874
fae_engine,synth_cells,20866
fae_engine,timed_endpoints,35328
fae_engine,wire_length_um,724139
fae_engine_1100,bench_pass_cycles,2
fae_engine_1100,bench_updates_per_cycle,2
fae_engine_1100,cell_area_um2,5621.93
fae_engine_1100,core_area_um2,75947.5
fae_engine_1100,die_area_um2,78320
fae_engine_1100,excepted_endpoints,2412
fae_engine_1100,exceptions,16
fae_engine_1100,hold_slack_ns,0.008751
fae_engine_1100,max_delays_ns,13.409
fae_engine_1100,period_ns,0.909
fae_engine_1100,power_mw,348.717
fae_engine_1100,setup_slack_ns,0.008909
fae_engine_1100,synth_cells,20740
fae_engine_1100,timed_endpoints,35328
fae_engine_1100,wire_length_um,711248
fae_engine_3bin,bench_pass_cycles,2
fae_engine_3bin,bench_updates_per_cycle,2
fae_engine_3bin,cell_area_um2,5609.42
fae_engine_3bin,core_area_um2,62987.9
fae_engine_3bin,die_area_um2,65080.1
fae_engine_3bin,excepted_endpoints,2428
fae_engine_3bin,exceptions,16
fae_engine_3bin,hold_slack_ns,0.011455
fae_engine_3bin,max_delays_ns,13.5
fae_engine_3bin,period_ns,1
fae_engine_3bin,power_mw,197.836
fae_engine_3bin,setup_slack_ns,0.088781
fae_engine_3bin,synth_cells,20864
fae_engine_3bin,timed_endpoints,35352
fae_engine_3bin,wire_length_um,582604
fae_engine_eco,bench_pass_cycles,2
fae_engine_eco,bench_updates_per_cycle,2
fae_engine_eco,cell_area_um2,5790.56
fae_engine_eco,core_area_um2,75947.5
fae_engine_eco,die_area_um2,78320
fae_engine_eco,excepted_endpoints,2412
fae_engine_eco,exceptions,16
fae_engine_eco,hold_slack_ns,0.009929
fae_engine_eco,max_delays_ns,13.5
fae_engine_eco,period_ns,1
fae_engine_eco,power_mw,318.814
fae_engine_eco,setup_slack_ns,0.045874
fae_engine_eco,synth_cells,20866
fae_engine_eco,timed_endpoints,35328
fae_engine_eco,wire_length_um,724139
fae_engine_lp,bench_pass_cycles,2
fae_engine_lp,bench_updates_per_cycle,2
fae_engine_lp,cell_area_um2,5692.8
fae_engine_lp,core_area_um2,75947.5
fae_engine_lp,die_area_um2,78320
fae_engine_lp,excepted_endpoints,2428
fae_engine_lp,exceptions,16
fae_engine_lp,hold_slack_ns,0.007656
fae_engine_lp,max_delays_ns,13.5
fae_engine_lp,period_ns,1
fae_engine_lp,power_mw,231.545
fae_engine_lp,setup_slack_ns,0.0352
fae_engine_lp,synth_cells,20891
fae_engine_lp,timed_endpoints,35352
fae_engine_lp,wire_length_um,733806
fae_slice,bench_port_to_write_cycles,6
fae_slice,cell_area_um2,2131.84
fae_slice,core_area_um2,6825.07
fae_slice,die_area_um2,15147
fae_slice,excepted_endpoints,0
fae_slice,exceptions,2
fae_slice,hold_slack_ns,0.009119
fae_slice,period_ns,1
fae_slice,power_mw,56.8197
fae_slice,setup_slack_ns,0.020836
fae_slice,synth_cells,10240
fae_slice,timed_endpoints,13932
fae_slice,wire_length_um,205445
fae_slice_1100,bench_clear_bound_ends,1.05893e+06
fae_slice_1100,bench_forced_slot_interval_ends,4120
fae_slice_1100,bench_port_to_write_cycles,6
fae_slice_1100,cell_area_um2,2182.71
fae_slice_1100,core_area_um2,6825.07
fae_slice_1100,die_area_um2,15147
fae_slice_1100,excepted_endpoints,0
fae_slice_1100,exceptions,2
fae_slice_1100,hold_slack_ns,0.012879
fae_slice_1100,period_ns,0.909
fae_slice_1100,power_mw,64.9363
fae_slice_1100,setup_slack_ns,0.006988
fae_slice_1100,synth_cells,10450
fae_slice_1100,timed_endpoints,14044
fae_slice_1100,wire_length_um,212691
fae_slice_3bin,bench_clear_bound_ends,1.05893e+06
fae_slice_3bin,bench_forced_slot_interval_ends,4120
fae_slice_3bin,bench_port_to_write_cycles,6
fae_slice_3bin,cell_area_um2,1894.18
fae_slice_3bin,core_area_um2,5664.64
fae_slice_3bin,die_area_um2,12083.2
fae_slice_3bin,excepted_endpoints,0
fae_slice_3bin,exceptions,2
fae_slice_3bin,hold_slack_ns,0.011468
fae_slice_3bin,period_ns,1
fae_slice_3bin,power_mw,35.0132
fae_slice_3bin,setup_slack_ns,0.028651
fae_slice_3bin,synth_cells,9136
fae_slice_3bin,timed_endpoints,12700
fae_slice_3bin,wire_length_um,150616
fae_slice_eco,bench_clear_bound_ends,1.05893e+06
fae_slice_eco,bench_forced_slot_interval_ends,4120
fae_slice_eco,bench_port_to_write_cycles,6
fae_slice_eco,cell_area_um2,2185.15
fae_slice_eco,core_area_um2,6825.07
fae_slice_eco,die_area_um2,15147
fae_slice_eco,excepted_endpoints,0
fae_slice_eco,exceptions,2
fae_slice_eco,hold_slack_ns,0.009119
fae_slice_eco,period_ns,1
fae_slice_eco,power_mw,59.1663
fae_slice_eco,setup_slack_ns,0.025028
fae_slice_eco,synth_cells,10565
fae_slice_eco,timed_endpoints,14044
fae_slice_eco,wire_length_um,210895
fae_slice_lp,bench_clear_bound_ends,1.05893e+06
fae_slice_lp,bench_forced_slot_interval_ends,4120
fae_slice_lp,bench_port_to_write_cycles,6
fae_slice_lp,cell_area_um2,2161.57
fae_slice_lp,core_area_um2,6825.07
fae_slice_lp,die_area_um2,15147
fae_slice_lp,excepted_endpoints,0
fae_slice_lp,exceptions,2
fae_slice_lp,hold_slack_ns,0.012835
fae_slice_lp,period_ns,1
fae_slice_lp,power_mw,42.8079
fae_slice_lp,setup_slack_ns,0.023884
fae_slice_lp,synth_cells,10474
fae_slice_lp,timed_endpoints,14062
fae_slice_lp,wire_length_um,206928
