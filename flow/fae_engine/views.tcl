# Run once a corner, with CORNERS naming that corner alone: with several loaded,
# every view would take the slow corner's clock to output.
source [file join [file dirname [info script]] setup.tcl]

if {[llength $corners] != 1} {
  error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set view_dir [flow_setting VIEW_DIR $result_dir]
file mkdir $view_dir

read_libraries
read_db $result_dir/final.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS
# Only the functional mode is read. The view is timed without the ports' driving
# cells, because the clock port's driver would otherwise enter every arc.
set ::without_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name fae_engine_$corner \
  $view_dir/fae_engine_$corner.lib
