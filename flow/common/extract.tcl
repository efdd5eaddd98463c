# EXTRACTION
# Routed DEFs are extracted by OpenROAD, as sign-off extracts them. The layout tool's own
# extraction read 12% more capacitance on the median data net, which put the slice's port
# arcs up to 40 ps late at SS.
proc extract_routed_def {platform_dir def_file spef_file lefs liberty threads log_file} {
  set script {}
  foreach lef $lefs {
    lappend script "read_lef $lef"
  }
  # The platform's via resistances need a library's units, so one library is read first.
  lappend script "read_liberty $liberty" "read_def $def_file" "source $platform_dir/setRC.tcl" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" "write_spef $spef_file"
  exec openroad -no_init -no_splash -threads $threads -exit << [join $script \n] > $log_file 2>@1
}
