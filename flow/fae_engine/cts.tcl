source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place
set_dont_use $dont_use_cells

# CLOCK TREES
# Clock wires are estimated on M5, where the tree runs, not at the platform's mean.
# The slice views carry their insertion delay on clk_core, and the tree builder balances the
# top's own flops and macros to it. Skew is bounded, because the builder otherwise spends it
# on setup, and the channel flops lie far from the clock pin.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 5%
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.01
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
save_stage 3_cts
