# Writes a level's hand-off netlist, parasitics and constraints from its routed database.
set platform_dir $::env(PLATFORM_DIR)
set database $::env(DATABASE)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
file mkdir $out_dir

read_db $database

# NETLIST AND CONSTRAINTS
# The constraints are the ones the layout wrote after its clock tree, with every
# port budget resolved, so they need nothing of this project to be read.
write_verilog $out_dir/$top.v
file copy -force $sdc_file $out_dir/$top.sdc

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
