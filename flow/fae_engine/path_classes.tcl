# Worst setup slack of the top's paths by class, on the placed or the clocked database
# (PATH_STAGE 2_place or 3_cts), in functional mode at SS with the constraints' derates,
# scan flops, clock gates and uncertainty in. The table goes to RESULTS_DIR/STAGE_classes.txt.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common path_classes.tcl]

set stage [flow_setting PATH_STAGE 2_place]
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
open_stage $stage
estimate_parasitics -placement

set slice_inputs {get_pins -of_objects [get_cells {u_slice*}] -filter "direction == input"}
set slice_outputs {get_pins -of_objects [get_cells {u_slice*}] -filter "direction == output"}
# Gates in front of the macros' clock pins, where the design has them
set macro_gate_classes {}
if {[llength [get_pins -quiet {u_key_table.*u_ram_gate.u_icg/ENA}]]} {
  set macro_gate_classes {
    {"key macro gate enables" {} {get_pins {u_key_table.*u_ram_gate.u_icg/ENA}}}
    {"export write gate enables" {} {get_pins {u_export_queue.*u_write_gate.u_icg/ENA}}}
    {"export read gate enables" {} {get_pins {u_export_queue.*u_read_gate.u_icg/ENA}}}
  }
}

report_path_classes $result_dir/${stage}_classes.txt [concat $macro_gate_classes [list \
  {"exp_ready to skid register" {get_ports exp_ready} {get_cells {u_export_queue.skid*}}} \
  {"exp_ready to output gate enable" {get_ports exp_ready} {get_pins {u_export_queue.u_out_gate.u_icg/ENA}}} \
  {"exp_ready, any" {get_ports exp_ready} {}} \
  {"export outputs" {} {get_ports {exp_valid exp_data*}}} \
  {"pass_in to first stage" {get_ports {pass_in*}} {}} \
  {"pass-through stages" {get_cells {u_pass_through.*}} {get_cells {u_pass_through.*}}} \
  {"last stage to pass_out" {} {get_ports {pass_out*}}} \
  {"lanes and epoch_tick in" {get_ports {upd0_* upd1_* epoch_tick}} {}} \
  {"lane ready out" {} {get_ports {upd0_ready upd1_ready}}} \
  [list "into the slices" {} $slice_inputs] \
  [list "out of the slices" $slice_outputs {}] \
  {"any" {} {}} \
]]
