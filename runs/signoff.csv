name,figure,value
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
