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

# The bus's port buffers join their stage's region, between the flops and the die edge.
# Left out, the legalizer keeps them west of the east region, 80 um from their pins.
foreach {name pattern} {pass_west pass_in* pass_east pass_out*} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set joined 0
  foreach port [get_ports $pattern] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[$buffer getRegion] eq "NULL"} {
        $region addInst $buffer
        $group addInst $buffer
        incr joined
      }
    }
  }
  puts "place: $joined port buffers joined $name"
}

# PASS-THROUGH WIRES
# Placement estimates every wire at the layers' mean resistance, so timing-driven placement
# strings five or six small buffers along each bus bit, 3,000 cells that crowd the channels.
# On M6 (11.9 ohm and 0.18 fF a micron) a 150 um stretch from a BUFx12f is some 40 ps. Each
# bit therefore gets a BUFx12f beside its first stage flop and a repeater in each channel
# beside the spine, an inverter where the buffers taken off had inverted, and these nets are
# left as they are until repair can read the global routes. With one repeater, east of the
# spine, the 200 um first stretch took M4 in part and reached 810 ps of slew at SS.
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
  [$block findRegion $region_name] addInst $inst
  [$block findGroup $region_name] addInst $inst
  return $net_out
}

proc region_middle_x {region_name} {
  set box [lindex [[[ord::get_db_block] findRegion $region_name] getBoundaries] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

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
  set east_net [add_stage [expr {$inverted ? $invert_master : $drive_master}] pass_repeat_east_$bit \
    $west_net [region_middle_x pass_repeat_east] $y pass_repeat_east]
  $sink connect $east_net
  lappend bus_nets [$drive_net getName] [$west_net getName] [$east_net getName]
  incr bit
}
if {$bit != 544} {
  error "place: $bit bus bits rebuffered, not 544"
}
global_connect
set_dont_touch $bus_nets
puts "place: 544 bus bits with one driver and two repeaters each"

# SCAN ENABLE TREE
# The enable reaches the four slices and some 7,000 scan flops and clock gates in the spine
# and channels. Its tree replaces what placement buffered, from the port down, with leaves of
# 16 loads at most within 40 um and BUFx12f above them, each level's span 1.5 times the last
# (at twice, the third level's 160 um wires gave 550 ps of slew at SS), so that it meets the slew limit at SS with the routed wires'
# margin.
source $flow_dir/../common/fanout_tree.tcl
build_fanout_tree scan_en {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 16 40 1.5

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
