source [file join [file dirname [info script]] .. common platform.tcl]

read_db $result_dir/2_place.odb
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5

# Scan shift paths get hold repair here too, so the enable is left free.
unset_case_analysis [get_ports scan_en]

# The tree is routed on M5, so it is estimated there.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The SRAMs stay on the tree. Taken off before it and hung on the nearest register
# leaf after, they came out up to 550 ps late, because the ungated leaves all lie
# by the ports, and setup and hold were both worse than with the builder's own tree.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers -max_skew 30

# Port budgets count from the tree, so the constraints are read again behind it.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [flow_setting LAYOUT_STEPS tools/layout_steps.tcl]
balance_clock_trees 30
report_clock_skew
report_clock_latency

# TIMING REPAIR
# Both corners stay loaded, so hold is repaired at FF against setup at SS.
set hold_margin [flow_setting HOLD_SLACK_MARGIN 15]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew

write_db $result_dir/3_cts.odb
write_sdc $result_dir/3_cts.sdc
