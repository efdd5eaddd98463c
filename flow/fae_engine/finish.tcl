source [file join [file dirname [info script]] setup.tcl]

open_stage 4_route
set_propagated_clock [all_clocks]

# FILL AND SUPPLIES
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_masters ${name}_ASAP7_75t_[lindex $vt_tags 0]
}
filler_placement $fill_masters
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
write_sdc $result_dir/final.sdc

# PARASITICS
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $result_dir/final.spef
report_worst_slack -max
report_worst_slack -min
