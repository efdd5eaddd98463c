set platform_dir $::env(PLATFORM_DIR)
set database $::env(DATABASE)
set out_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
file mkdir $out_dir

read_db $database

# NETLISTS
# The second netlist carries the supply connections, for the chip's LVS.
write_verilog $out_dir/$top.v
write_verilog -include_pwr_gnd $out_dir/$top.pg.v

# ABSTRACT
# The slice hands on the abstract that the top was built against, which its route
# stage wrote, so only a level that names ABSTRACT_LEF writes one here.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# PARASITICS
# The wires are extracted from the routed DEF as sign-off extracts them. The kit has one set
# of extraction rules, so the SS, TT and FF files hold the same extraction, as sign-off's do.
source [file join [file dirname [info script]] extract.tcl]
extract_routed_def $platform_dir $::env(DEF_FILE) $out_dir/${top}_SS.spef $::env(HANDOFF_LEFS) \
  [lindex $::env(HANDOFF_LIBERTY) 0] 4 $out_dir/extraction.log
foreach corner {TT FF} {
  file copy -force $out_dir/${top}_SS.spef $out_dir/${top}_$corner.spef
}
