source [file join [file dirname [info script]] setup.tcl]

open_stage 3_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# M7 is the top signal layer. The bus band keeps M6 for the pass-through.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.01
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result_dir/route_drc.rpt
save_stage 4_route
