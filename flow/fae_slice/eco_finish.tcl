# Run once a corner, with CORNERS naming that corner alone: with several loaded,
# every view would take the slow corner's clock to output.
source [file join [file dirname [info script]] .. common platform.tcl]

if {[llength $corners] != 1} {
  error "finish: one corner a session, not $corners"
}
set corner [lindex $corners 0]

read_db $result_dir/eco.odb

# The view is timed without the ports' driving cells, which the top supplies itself.
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
set ::without_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# The wires are extracted from the routed DEF as sign-off extracts them.
source [file join [file dirname [info script]] .. common extract.tcl]
set spef_file $result_dir/finish_$corner.spef
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
extract_routed_def $platform_dir $result_dir/eco.def $spef_file $lefs \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz [flow_setting THREADS 4] \
  $result_dir/finish_${corner}_extraction.log
read_spef $spef_file
file delete $spef_file

# The layout tool's own timer settings, which make it time as the sign-off timer does
source [flow_setting LAYOUT_HOOKS tools/layout_hooks.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name fae_slice_$corner \
  $result_dir/fae_slice_$corner.lib
