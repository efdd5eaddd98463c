source [file join [file dirname [info script]] .. common platform.tcl]

read_db $result_dir/1_floorplan.odb
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5

# GLOBAL PLACEMENT
# A low target spreads the logic along the whole band, so each merge unit stays
# under its own macro pair. At 0.62 the logic gathered in the east half.
set density [flow_setting PLACE_DENSITY 0.30]
global_placement -timing_driven -density $density

# SCAN CHAINS
set scan_clock clk_core
set scan_chain_count 8
set scan_chain_limit 400
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# PORT BUFFERS
# Every port meets a buffer, so the top sees one known driver and load at each pin. The
# outputs drive the top's wires to the spine, and repair sized their buffers down to BUFx2
# for the slice's own port loads, which reached 590 ps of slew at the top after its routing.
# They are kept at BUFx6f.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
set output_buffers {}
foreach port [get_ports -filter "direction == output"] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    lappend output_buffers [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells $output_buffers]

# REPAIR AND LEGALIZATION
# The stitched chains and scan_en move few cells, so placement goes on from where it is.
global_placement -timing_driven -incremental -density $density
source [file join [file dirname [info script]] .. common macro_gates.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
source [flow_setting LAYOUT_STEPS tools/layout_steps.tcl]
report_routability $result_dir/2_place_congestion.rpt

# GATE
source [file join [file dirname [info script]] .. common gate_checks.tcl]

write_db $result_dir/2_place.odb
write_def $result_dir/2_place.def
write_verilog $result_dir/2_place.v
