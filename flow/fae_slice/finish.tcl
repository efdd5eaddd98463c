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

# PARASITICS
# The wires are extracted by OpenROAD from the routed DEF, as sign-off extracts them. The
# layout tool's own extraction read 12% more capacitance on the median data net, which put
# every port arc of the views 20 to 40 ps late at SS. The platform's via resistances need a
# library's units, so one library is read first.
set spef_file $result_dir/finish_$corner.spef
set extraction [list \
  "read_lef $platform_dir/lef/asap7_tech_1x_201209.lef" \
  "foreach vt {$vt_tags} { read_lef $platform_dir/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }" \
  "foreach master {$macro_masters} { read_lef $platform_dir/lef/\$master.lef }" \
  "read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz" \
  "read_def $result_dir/5_route.def" \
  "source $platform_dir/setRC.tcl" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $spef_file"]
exec openroad -no_init -no_splash -threads [flow_setting THREADS 4] -exit \
  << [join $extraction \n] > $result_dir/finish_${corner}_extraction.log 2>@1
read_spef $spef_file
file delete $spef_file

# The layout tool's own timer settings, which make it time as the sign-off timer does
source [flow_setting LAYOUT_HOOKS tools/layout_hooks.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name fae_slice_$corner \
  $result_dir/fae_slice_$corner.lib
