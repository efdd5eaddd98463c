# STEPS OF THE LAYOUT TOOL'S OWN
# Layout stages call these by name where the tool has a command that OpenROAD lacks. A
# stage sources this file where it names LAYOUT_STEPS.

# Writes the places where the placed design would not route clean to file.
proc report_routability {file} {
  check_routability -report_file $file
}

# Evens out the clock trees that are built, to within max_skew in the time unit.
proc balance_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Holds nets to the routing layers min-max, but for their ways into pins, in global and
# detailed routing and in the repairs between them.
proc hold_nets_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
