# The pass-through bus on the global routes of the clocked database, before any repair: the
# worst slew at SS into each kind of stage along a bit, the nets over 320 ps, and the
# routes' overflow. The table goes to RESULTS_DIR/3_cts_bus.txt.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 3_cts
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# GLOBAL ROUTE
# As the routing stage starts it, with the bus held to M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
source [flow_setting LAYOUT_STEPS tools/layout_steps.tcl]
hold_nets_to_layers M6-M7 [get_nets {pass_drive_*_out pass_repeat_*_out}]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result_dir/3_cts_bus_congestion.rpt
estimate_parasitics -global_routing

# SLEW BY STRETCH
# Each stretch is named by the cell that drives it; its slew is read at the pins it loads.
set slew_limit 320.0
set out [open $result_dir/3_cts_bus.txt w]
puts $out [format "%-24s %6s %10s %10s %6s" stretch nets worst_ps mean_ps over]
foreach {name pattern} {
  "drive to west repeater" pass_drive_*_out
  "west repeater to middle" pass_repeat_west_*_out
  "middle to east repeater" pass_repeat_middle_*_out
  "east repeater to stage" pass_repeat_east_*_out
} {
  set worst 0.0
  set sum 0.0
  set count 0
  set over 0
  foreach net [get_nets $pattern] {
    set net_worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set net_worst [expr {max($net_worst, $slew)}]
    }
    set worst [expr {max($worst, $net_worst)}]
    set sum [expr {$sum + $net_worst}]
    incr count
    if {$net_worst > $slew_limit} {
      incr over
    }
  }
  if {$count == 0} {
    error "bus_estimate: no nets match $pattern"
  }
  puts $out [format "%-24s %6d %10.1f %10.1f %6d" $name $count $worst [expr {$sum / $count}] $over]
}
close $out
