# Worst setup slack of the slice's paths by class, on the placed or the clocked database
# (PATH_STAGE 2_place or 3_cts), at SS with the constraints' derates, scan flops, clock
# gates and uncertainty in. The table goes to RESULTS_DIR/STAGE_classes.txt.
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common path_classes.tcl]

set stage [flow_setting PATH_STAGE 2_place]
read_db $result_dir/$stage.odb
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$stage ne "2_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Gates in front of the macros' clock pins, where the design has them
set macro_gate_classes {}
if {[llength [get_pins -quiet {*u_ram_gate.u_icg/ENA}]]} {
  set macro_gate_classes {
    {"bin macro gate enables" {} {get_pins {gen_bin*u_ram_gate.u_icg/ENA}}}
    {"epoch macro gate enable" {} {get_pins {u_epoch.u_ram_gate.u_icg/ENA}}}
  }
}

report_path_classes $result_dir/${stage}_classes.txt [concat $macro_gate_classes {
  {"merge sum with forwarding" {} {get_cells {gen_bin*u_merge.result*}}}
  {"merge clear and epoch write" {} {get_cells {gen_bin*u_merge.clear_bin* u_read.merge_epoch_write*}}}
  {"scanner epoch increment" {} {get_cells {u_scanner.scan_epoch*}}}
  {"slice inputs" {all_inputs -no_clocks} {}}
  {"slice reset input" {get_ports rst_core_n} {}}
  {"slice outputs" {} {all_outputs}}
  {"any" {} {}}
}]
