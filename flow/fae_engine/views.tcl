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
# The wires are extracted from the routed DEF as sign-off extracts them, and the layout
# tool's timer is set to time as the sign-off timer does.
source $flow_dir/../common/extract.tcl
set spef_file $view_dir/views_$corner.spef
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
lappend lefs $slice_lef
extract_routed_def $platform_dir $result_dir/final.def $spef_file $lefs \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz [flow_setting THREADS 4] \
  $view_dir/views_${corner}_extraction.log
read_spef $spef_file
file delete $spef_file
source [flow_setting LAYOUT_HOOKS tools/layout_hooks.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name fae_engine_$corner \
  $view_dir/fae_engine_$corner.lib
