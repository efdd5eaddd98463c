source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 4_route

# FILL AND SUPPLIES
# Repair may have used every flavour, so each needs its own fill and decap cells.
set fill_masters {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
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
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
