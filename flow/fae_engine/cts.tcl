source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# CLOCK TREES
# Clock wires are estimated on M5, where the tree runs, not at the platform's mean.
# The slice views carry their insertion delay on clk_core, and the tree builder balances the
# top's own flops, macros and the pass-through banks at the die edges to it. Skew is bounded,
# because the builder otherwise spends it on setup. Leaves drive 24 sinks at most, to keep
# leaf nets short in the crowded channels, where 64-sink leaves reached 83 ps at TT against
# the clock pins' 60 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 5% \
  -sink_clustering_size 24

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again behind the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# Both corners and both modes stay loaded, so setup is repaired at SS and hold at FF.
set hold_margin [flow_setting HOLD_SLACK_MARGIN 10]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 3_cts
