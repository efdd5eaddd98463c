source [file join [file dirname [info script]] .. common platform.tcl]

read_db $result_dir/3_cts.odb
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# M1 holds the cells' pins and rails, so signals start on M2. Nothing goes above
# M5, which the top keeps for its own wires.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $result_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
repair_antennas -ratio_margin 30
check_antennas

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $result_dir/5_route_drc.rpt -verbose 0

# FILL
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $result_dir/5_route.odb
write_def $result_dir/5_route.def
write_verilog $result_dir/5_route.v
write_abstract_lef -bloat_occupied_layers $result_dir/fae_slice.lef

# REPORTS
check_antennas
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
