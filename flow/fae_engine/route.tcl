source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 3_cts
# Estimates from the global routes foretell extraction, so that repair sees the wires as
# sign-off will. With the layers' mean values alone the routes' slews and delays read
# about 40% low on the bus, whose M6 and M7 wires extract at some 20 ohm a micron.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# GLOBAL ROUTE
# M7 is the top signal layer, and M8 and M9 carry only power. The bus band keeps M6 for the
# pass-through.
set_routing_layers -signal M2-M7 -clock M2-M7
# The bus's nets keep to M6 and M7 but for their ways into pins. Left free, the router ran
# a third of their length along the channels on M2 and M4, which are free there and cost
# no vias: up to 155 um of M2 on one bit, at four times M6's resistance a micron, and the
# repeater inputs behind such wires reached 378 ps of slew at SS.
source [flow_setting LAYOUT_STEPS tools/layout_steps.tcl]
hold_nets_to_layers M6-M7 [get_nets {pass_drive_*_out pass_repeat_*_out}]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# The bus wires are repaired only from here on, where their parasitics come from their routes.
unset_dont_touch [get_nets {pass_drive_*_out pass_repeat_*_out}]
set hold_margin [flow_setting HOLD_SLACK_MARGIN 10]
# Routing adds to what the global routes foretell, most on the long nets between the slices
# and the spine, so slew and setup keep a margin here.
repair_design -slew_margin 35 -cap_margin 25
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result_dir/route_drc.rpt -verbose 0
save_stage 4_route
