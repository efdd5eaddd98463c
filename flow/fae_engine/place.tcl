source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The pass-through stage flops stay inside their channel regions.
global_placement -timing_driven -routability_driven -density 0.65

# SCAN CHAINS
# The slices own chains 0 to 31. The top's clk_core flops take 32 to 62 and its clk_fab
# flops 63.
set scan_chain_limit 400
foreach {scan_clock scan_chain_first scan_chain_count} {
  clk_core 32 31
  clk_fab  63 1
} {
  source $flow_dir/../common/scan_stitch.tcl
}

# Each top chain must run from its own port pair, and every slice chain keep its ports.
# Placement may have put buffers on these nets, so they are followed through buffers.
proc pins_on {net direction} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "INPUT" && [string match BUF* $master]} {
      set names [concat $names [pins_on [[$inst findITerm Y] getNet] INPUT]]
    } elseif {$direction eq "OUTPUT" && [string match BUF* $master]} {
      set names [concat $names [pins_on [[$inst findITerm A] getNet] OUTPUT]]
    } else {
      lappend names [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}

set block [ord::get_db_block]
set chain_faults {}
for {set chain 0} {$chain < 64} {incr chain} {
  set loads [pins_on [[$block findBTerm "scan_in\[$chain\]"] getNet] INPUT]
  set drivers [pins_on [[$block findBTerm "scan_out\[$chain\]"] getNet] OUTPUT]
  if {$chain < 32} {
    set slice u_slice[expr {$chain / 8}]
    set bit [expr {$chain % 8}]
    set stitched [expr {$loads eq [list "$slice/scan_in\[$bit\]"]
                        && $drivers eq [list "$slice/scan_out\[$bit\]"]}]
  } else {
    set stitched [expr {[llength $loads] == 1 && [string match */SI [lindex $loads 0]]
                        && [llength $drivers] == 1 && [string match */QN [lindex $drivers 0]]}]
  }
  if {!$stitched} {
    lappend chain_faults "chain $chain ($loads to $drivers)"
  }
}
if {[llength $chain_faults] > 0} {
  error "place: [llength $chain_faults] scan chains wrongly stitched: [join [lrange $chain_faults 0 3] {, }]"
}

# PORT BUFFERS
# Every port meets a buffer, so the chip sees one known driver and load at each pin.
buffer_ports -inputs -outputs

# The bus's port buffers join their stage's region, between the flops and the die edge,
# with every buffer and inverter between them and the stage flops. Left out, the legalizer
# keeps them outside the region: the port buffers 80 um west of their pins, and the
# inverters behind the east stage's QN outputs just west of it, whose wires then crossed
# the bus's M6 tracks twice, and took 200 of them at the east repeaters.
proc bus_path_cells {net direction} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$direction eq "OUTPUT" && [$iterm getIoType] eq "OUTPUT"} {
        lappend cells $inst
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  return $cells
}

foreach {name pattern direction} {pass_west pass_in* INPUT pass_east pass_out* OUTPUT} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set joined 0
  foreach port [get_ports $pattern] {
    foreach cell [bus_path_cells [[$block findBTerm [get_full_name $port]] getNet] $direction] {
      if {[$cell getRegion] eq "NULL"} {
        $region addInst $cell
        $group addInst $cell
        incr joined
      }
    }
  }
  puts "place: $joined port buffers, buffers and inverters joined $name"
}

# PASS-THROUGH WIRES
# Placement estimates every wire at the layers' mean resistance, so timing-driven placement
# strings five or six small buffers along each bus bit, 3,000 cells that crowd the channels.
# Each bit therefore gets a BUFx12f beside its first stage flop and three repeaters: one in
# the channel west of the spine, one in the spine's middle and one in the channel east of
# it, the last an inverter where the buffers taken off had inverted. The nets are left as
# they are until repair can read the global routes. The spine's own wiring takes most of its
# M6, so the bus crosses it on tracks up to 70 um above and below the band. With only the
# two channel repeaters that crossing stayed over the slew limit at SS after routing, on 4
# and on 19 bits in the last two such layouts (worst 336 and 357 ps, R20). With one
# repeater, east of the spine, the 200 um first stretch took M4 in part and reached 810 ps.
# Returns the bit's source net and whether the buffers taken off it inverted.
proc bus_source {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "place: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] || [llength [$net getITerms]] != 1} {
      return [list $net [expr {$inverted % 2}]]
    }
    if {[string match INV* $master]} {
      incr inverted
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set bus_nets {}
set drive_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set invert_master [[ord::get_db] findMaster INVx11_ASAP7_75t_R]

# Adds a cell of master on net_in, driving a new net, placed at x y in region.
proc add_stage {master name net_in x y region_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net_out [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$region_name ne ""} {
    [$block findRegion $region_name] addInst $inst
    [$block findGroup $region_name] addInst $inst
  }
  return $net_out
}

proc region_middle_x {region_name} {
  set box [lindex [[[ord::get_db_block] findRegion $region_name] getBoundaries] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set spine_middle_x [expr {([[[$block findInst {u_key_table.g_ram[1].u_ram.u_macro}] getBBox] xMax] \
  + [[[$block findInst {u_key_table.g_ram[3].u_ram.u_macro}] getBBox] xMin]) / 2}]
set bit 0
foreach flop [[$block findRegion pass_east] getRegionInsts] {
  if {![string match DFF* [[$flop getMaster] getName]]} {
    continue
  }
  set sink [$flop findITerm D]
  lassign [bus_source $sink] source_net inverted
  lassign [[[$source_net getFirstOutput] getInst] getLocation] x y
  set drive_net [add_stage $drive_master pass_drive_$bit $source_net $x $y pass_west]
  set west_net [add_stage $drive_master pass_repeat_west_$bit $drive_net \
    [region_middle_x pass_repeat_west] $y pass_repeat_west]
  set middle_net [add_stage $drive_master pass_repeat_middle_$bit $west_net $spine_middle_x $y ""]
  set east_net [add_stage [expr {$inverted ? $invert_master : $drive_master}] pass_repeat_east_$bit \
    $middle_net [region_middle_x pass_repeat_east] $y pass_repeat_east]
  $sink connect $east_net
  lappend bus_nets [$drive_net getName] [$west_net getName] [$middle_net getName] [$east_net getName]
  incr bit
}
if {$bit != 544} {
  error "place: $bit bus bits rebuffered, not 544"
}

# REPEATER SPREAD
# Each repeater takes its bit from M6 and gives it back there, so two via stacks and two M7
# verticals stand at every repeater. Legalized from the region's middle, the 544 repeaters of
# a region stood in 15 um of its 60 um, and once the bus was held to M6 and M7 the router
# left 57,000 violations on M6 and M7 there. Each channel region's repeaters therefore stand
# in columns over its whole length, the columns taken in the order of the points a third of
# the way from the bit's driver to its second stage flop, and back, and within a column the rows go by the height
# of the bit's output pin, so that bits whose tracks lie above the channel take the upper
# rows. The spine's repeaters stand in one column across the band, also by that height.
# Returns the output port that net reaches through buffers and inverters.
proc bus_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
      return [lindex $bterms 0]
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {[llength $next] != 1} {
      error "place: [$net getName] reaches no single output port"
    }
    set net [lindex $next 0]
  }
}

set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bits {}
foreach repeater [[$block findRegion pass_repeat_east] getRegionInsts] {
  set bit [lindex [split [$repeater getName] _] end]
  set flop NULL
  foreach iterm [[$block findNet pass_repeat_east_${bit}_out] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
    }
  }
  set port_box [[lindex [[bus_port [[$flop findITerm QN] getNet]] getBPins] 0] getBBox]
  set drive_x [lindex [[$block findInst pass_drive_$bit] getLocation] 0]
  set flop_x [lindex [$flop getLocation] 0]
  set third [expr {($flop_x - $drive_x) / 3.0}]
  lappend bits [list $bit [expr {([$port_box yMin] + [$port_box yMax]) / 2}] \
    [expr {$drive_x + $third}] [expr {$flop_x - $third}]]
}
foreach {name key} {pass_repeat_west 2 pass_repeat_east 3} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set rows [expr {([$box yMax] - [$box yMin]) / $site_height}]
  set ranked [lsort -real -index $key $bits]
  set count [llength $ranked]
  set columns [expr {($count + $rows - 1) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    set in_column [lsort -integer -index 1 [lrange $ranked [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
    set x [expr {[$box xMin] + round(([$box xMax] - [$box xMin]) * ($column + 0.5) / $columns)}]
    set row 0
    foreach entry $in_column {
      [$block findInst ${name}_[lindex $entry 0]] setLocation $x [expr {[$box yMin] + $row * $site_height}]
      incr row
    }
  }
  puts "place: $count repeaters of $name in $columns columns of $rows rows"
}
set dbu [$block getDbUnitsPerMicron]
set die_middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set ranked [lsort -integer -index 1 $bits]
set rank 0
foreach entry $ranked {
  set y [expr {$die_middle_y + round((($rank + 0.5) / [llength $ranked] - 0.5) * 48.0 * $dbu)}]
  [$block findInst pass_repeat_middle_[lindex $entry 0]] setLocation [expr {$spine_middle_x - round(0.5 * $dbu)}] $y
  incr rank
}
global_connect
set_dont_touch $bus_nets
puts "place: 544 bus bits with one driver and three repeaters each"

# SCAN ENABLE TREE
# The enable reaches the four slices and some 7,000 scan flops and clock gates in the spine
# and channels. Its tree replaces what placement buffered, from the port down, with leaves of
# 16 loads at most within 40 um and BUFx12f above them, each level's span 1.5 times the last
# (at twice, the third level's 160 um wires gave 550 ps of slew at SS), so that it meets the slew limit at SS with the routed wires'
# margin.
source $flow_dir/../common/fanout_tree.tcl
build_fanout_tree scan_en {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 16 40 1.5
source $flow_dir/../common/macro_gates.tcl

# REPAIR AND LEGALIZATION
# The scan enable and test mode are constants in both modes' constraints, so repair would
# pass their nets by. The case analysis is lifted for the design-rule repair alone, with a
# margin for the wires to come, and restored before any timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
read_constraints

# The enable's tree and the bus's drivers and repeaters keep their cells from here on. The
# enable is constant in both modes, so later repair saw no timing on it and turned 47 of its
# buffers into delay cells (733 ps of slew at SS after routing).
set_dont_touch [get_cells {scan_en_tree* pass_drive_* pass_repeat_*}]
set_dont_touch [get_nets scan_en_tree*]
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min

# GATE
source $flow_dir/../common/gate_checks.tcl

save_stage 2_place
write_verilog $result_dir/2_place.v
