source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries
read_verilog $netlist
link_design fae_engine
read_constraints
source $platform_dir/setRC.tcl

# DIE, ROWS AND TRACKS
# The core holds the slices and starts on a whole row and site, so the rails meet the M2
# track pattern. The outline is the four-bin releases' unless a release states its own:
# ENGINE_DIE=WIDTH,HEIGHT and ENGINE_CORE=LEFT,BOTTOM,RIGHT,TOP, the slices' east column
# and north row (ENGINE_SLICE_EAST_X, ENGINE_SLICE_NORTH_Y), the spine's west edge
# (SPINE_LEFT) and the key macros' rows (KEY_ROWS=UPPER,LOWER).
lassign [split [flow_setting ENGINE_DIE {440.0,178.0}] ,] die_width die_height
set core_area [split [flow_setting ENGINE_CORE {1.944,1.89,438.048,176.04}] ,]
lassign $core_area core_left core_bottom core_right core_top
set slice_east_x [flow_setting ENGINE_SLICE_EAST_X 251]
set slice_north_y [flow_setting ENGINE_SLICE_NORTH_Y 94.992]
set spine_left [flow_setting SPINE_LEFT 192]
lassign [split [flow_setting KEY_ROWS {103.50,60.50}] ,] key_upper_y key_lower_y
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
# The pass-through banks keep their two-cycle rule in every mode and are tested from
# their own ports. Synchronizer stages stay off the chains, so none can end one.
set scan_exclude {u_pass_through.* *reset_sync.* *u_req_sync.* *u_ack_sync.*}
source $flow_dir/../common/scan_swap.tcl

# SLICES
# Every orientation puts the slice's ports on the spine and its macro row on a die edge.
# place_macro moves a slice up to the next multiple of 0.048 um, so the north pair stands
# at 94.992 and the south pair lands at 2.016, which keeps the channels at 11.976 um. At 95
# the north pair landed at 95.04 and the channels were 12.024 um wide.
set block [ord::get_db_block]
foreach {name x y orient} [list \
  u_slice0              2  $slice_north_y R0 \
  u_slice1              2  2              MX \
  u_slice2 $slice_east_x  $slice_north_y MY \
  u_slice3 $slice_east_x  2              R180 \
] {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no slice instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# SPINE MACROS
# Found by master and placed in name order. Each pair faces its pins across a channel.
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set key_macros [macros_of fakeram_256x64]
set queue_macros [macros_of fakeregfile_64x64]
if {[llength $key_macros] != 4 || [llength $queue_macros] != 4} {
  error "floorplan: expected 4 key and 4 queue macros, found [llength $key_macros] and [llength $queue_macros]"
}

# key table, two facing columns with the merge between them
set key_east_x [expr {$spine_left + 39.28}]
foreach name $key_macros {x y orient} [list \
  $spine_left $key_upper_y MY \
  $spine_left $key_lower_y MY \
  $key_east_x $key_upper_y R0 \
  $key_east_x $key_lower_y R0 \
] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# export queue, two facing pairs stacked on the south edge
set queue_east_x [expr {$spine_left + 18.64}]
foreach name $queue_macros {x y orient} [list \
  $spine_left  2.16 MY \
  $queue_east_x 2.16 R0 \
  $spine_left  30.66 MY \
  $queue_east_x 30.66 R0 \
] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PASS-THROUGH REGIONS
# The stage flops are found by their connection to the bus ports, whatever synthesis named them.
# The regions are inclusive, so the clock tree and repair may place buffers beside them.
proc stage_flops {cells} {
  set insts {}
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Each stage sits at the die edge of its own port, so the 450 ps port budgets keep
# short wires, and the cycle between the stages takes the crossing of the die. An
# 80 um piece of the 12 um channel holds the 544 flops at a sixth of its area. The
# rest is for the input buffers and the hold cells of the first stage (one to two
# delay cells a bit at the fast corner), which otherwise stand outside and route
# each bit three times through the region's edge.
set dbu [$block getDbUnitsPerMicron]
set channel_bottom [expr {[[[$block findInst u_slice1] getBBox] yMax] / double($dbu)}]
set channel_top [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
set stage_length 80.0
foreach {name cells x0 x1} [list \
  pass_west [stage_flops [get_fanout -from [get_ports pass_in*] -endpoints_only -only_cells]] \
    $core_left [expr {$core_left + $stage_length}] \
  pass_east [stage_flops [get_fanin -to [get_ports pass_out*] -startpoints_only -only_cells]] \
    [expr {$core_right - $stage_length}] $core_right] {
  if {[llength $cells] != 544} {
    error "floorplan: $name holds [llength $cells] flops, not 544"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($channel_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $region addInst $inst
    $group addInst $inst
  }
  puts "floorplan: [llength $cells] flops in $name"
}

# The bus's repeaters stand in two 60 um pieces of the channels, one on either side of the
# spine, so that no stretch of a bit's wire is longer than about 150 um.
foreach {name left} [list \
  pass_repeat_west [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu) - 61.0}] \
  pass_repeat_east [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu) + 1.0}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round(($left + 60.0) * $dbu)}] [expr {round($channel_top * $dbu)}]
  odb::dbGroup_create $region $name
}

# PINS
# The parser bus keeps its bit order on M6 tracks at mid-height, one track a bit, at both
# ends of the die.
set bus_width 544
set bus_pitch 0.064
set bus_first_track [expr {round(($die_height / 2 - 0.016 - ($bus_width - 1) * $bus_pitch / 2) / $bus_pitch)}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [expr {0.016 + ($bus_first_track + $bit) * $bus_pitch}]
  place_pin -pin_name "pass_in\[$bit\]" -layer M6 -pin_size {0.08 0.032} \
    -location [list 0.04 $y]
  place_pin -pin_name "pass_out\[$bit\]" -layer M6 -pin_size {0.08 0.032} \
    -location [list [expr {$die_width - 0.04}] $y]
}

# lanes, timebase and core clock over the distributor
set spine_pins [expr {$spine_left + 1}]-[expr {$spine_left + 55}]
set_io_pin_constraint -region top:$spine_pins -pin_names \
  [concat [get_ports {upd0_* upd1_*}] [get_ports {epoch_tick clk_core rst_core_n}]]

# export, bus slave, scan and fabric clock over the south of the spine
set_io_pin_constraint -region bottom:$spine_pins -pin_names \
  [get_ports {exp_* ahb_* scan_* clk_fab rst_fab_n}]

place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $flow_dir/power_grid.tcl

save_stage 1_floorplan
