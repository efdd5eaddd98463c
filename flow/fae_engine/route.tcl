source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 3_cts
# Estimates from the global routes foretell extraction, so that repair sees the wires as
# sign-off will. With the layers' mean values alone the routes' slews and delays read
# about 40% low on the bus, whose M6 and M7 wires extract at some 20 ohm a micron.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# GLOBAL ROUTE
# M7 is the top signal layer, and M8 and M9 carry only power. The bus band keeps M6 for the
# pass-through.
set_routing_layers -signal M2-M7 -clock M2-M7
# The bus's nets keep to M6 and M7 but for their ways into pins. Left free, the router ran
# a third of their length along the channels on M2 and M4, which are free there and cost
# no vias: up to 155 um of M2 on one bit, at four times M6's resistance a micron, and the
# repeater inputs behind such wires reached 378 ps of slew at SS.
source [flow_setting LAYOUT_STEPS tools/layout_steps.tcl]
hold_nets_to_layers M6-M7 [get_nets {pass_drive_*_out pass_repeat_*_out}]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# The bus wires are repaired only from here on, where their parasitics come from their routes.
unset_dont_touch [get_nets {pass_drive_*_out pass_repeat_*_out}]
set hold_margin [flow_setting HOLD_SLACK_MARGIN 10]
# Routing adds to what the global routes foretell, most on the long nets between the slices
# and the spine, so slew and setup keep a margin here.
repair_design -slew_margin 35 -cap_margin 25
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# GRADE EDITS
# Two edits that a grade may set, made after the repair so that everything before them is
# as in release 1.3, where both are off.
set block [ord::get_db_block]
set edited 0
# With ENABLE_TREE_BUFFERS set, a delay cell that repair put into the scan enable's tree
# becomes a buffer again. The enable is constant in both modes, so repair sees no timing
# on it: at the 1,100 MHz grade it had made delay cells of three buffers that placement's
# repair had put between the tree's levels, and their slew reached 461 ps at SS.
set enable_buffer [flow_setting ENABLE_TREE_BUFFERS ""]
if {$enable_buffer ne ""} {
  set master [[ord::get_db] findMaster $enable_buffer]
  set nets [list [$block findNet scan_en]]
  set swapped 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match HB* [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        incr swapped
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  puts "route: $swapped delay cells of the enable's tree made $enable_buffer"
  incr edited $swapped
}
# With LEAF_SPAN set (um), a leaf of a clock tree whose registers lie farther from it than
# that, in x plus y, hands those registers to a copy of itself placed at their centre. At
# the 1,100 MHz grade a leaf in the spine, with no room nearer, clocked five merge
# registers that placement had put in the west channel, 86 um away, at 67.6 ps of slew
# at TT (limit 60).
set leaf_span [flow_setting LEAF_SPAN 0]
if {$leaf_span > 0} {
  set limit [expr {$leaf_span * [$block getDbUnitsPerMicron]}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    # Leaves only: every sink a register or a clock gate
    set sinks {}
    set leaf_net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || (![$master isSequential] && ![string match ICG* [$master getName]])} {
        set leaf_net 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf_net} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set far {}
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y) > $limit} {
        lappend far $iterm
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_net [odb::dbNet_create $block [$net getName]_far]
    $far_net setSigType CLOCK
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_far]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $copy setLocation [expr {round($x / double([llength $far]))}] [expr {round($y / double([llength $far]))}]
    $copy setPlacementStatus PLACED
    puts "route: [$leaf getName] hands [llength $far] far sinks to [$copy getName]"
    incr split
  }
  puts "route: $split clock leaves split for sinks over $leaf_span um away"
  incr edited $split
}
if {$edited} {
  global_connect
  detailed_placement
  check_placement -verbose
}

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETAILED ROUTE
# A further call goes on from the wires of the one before. At the 1,100 MHz grade the first
# call left 67 shorts and spacing faults on M6 where the bus's repeaters and the merge pass
# the key macros' corners, with more nets than tracks, and later calls cleared them. The
# calls stop when the count of violations no longer falls.
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set drc_report $result_dir/route_drc.rpt
set left -1
for {set call 1} {$call <= 6} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 0
  set before $left
  set left [route_violations $drc_report]
  puts "route: detailed routing call $call left $left violations"
  if {$left == 0 || ($before >= 0 && $left >= $before)} {
    break
  }
}
save_stage 4_route
