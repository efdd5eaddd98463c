# Run once a corner, with CORNERS naming that corner alone: with several loaded,
# every view would take the slow corner's clock to output.
source [file join [file dirname [info script]] .. common platform.tcl]

if {[llength $corners] != 1} {
  error "finish: one corner a session, not $corners"
}
set corner [lindex $corners 0]

read_db $result_dir/5_route.odb

# The view is timed without the ports' driving cells, which the top supplies itself.
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
set ::without_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name fae_slice_$corner \
  $result_dir/fae_slice_$corner.lib
