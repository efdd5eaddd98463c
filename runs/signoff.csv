name,figure,value
fae_engine,bench_pass_cycles,2
fae_engine,bench_updates_per_cycle,2
fae_engine,cell_area_um2,5802.72
fae_engine,core_area_um2,81916.2
fae_engine,die_area_um2,84280
fae_engine,excepted_endpoints,2634
fae_engine,exceptions,16
fae_engine,hold_slack_ns,0.004203
fae_engine,max_delays_ns,13.5
fae_engine,period_ns,1
fae_engine,power_mw,311.853
fae_engine,setup_slack_ns,0.02474
fae_engine,synth_cells,20083
fae_engine,timed_endpoints,34317
fae_engine,wire_length_um,902241
fae_slice,bench_port_to_write_cycles,6
fae_slice,cell_area_um2,2187.76
fae_slice,core_area_um2,8303.31
fae_slice,die_area_um2,16380
fae_slice,excepted_endpoints,0
fae_slice,exceptions,2
fae_slice,hold_slack_ns,0.00329
fae_slice,period_ns,1
fae_slice,power_mw,56.7939
fae_slice,setup_slack_ns,0.073491
fae_slice,synth_cells,10252
fae_slice,timed_endpoints,13932
fae_slice,wire_length_um,188925
