source [file join [file dirname [info script]] .. common platform.tcl]

# NETLIST
set netlist [flow_setting NETLIST build/fae_slice/synth/synth.v]
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]

read_verilog $netlist
link_design fae_slice
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# DIE, CORE AND TRACKS
# The core keeps ten sites and two rows clear of the edge for the pins and the top's wires.
# The die is 187 x 81 um with four bins; a release with another outline states it as
# SLICE_DIE=WIDTH,HEIGHT.
set site asap7sc7p5t
lassign [split [flow_setting SLICE_DIE {187,81}] ,] die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# BIN MACROS
# Each bin's pair faces a 10 um pin channel: low half mirrored with its pins east,
# high half as drawn with its pins west. The pairs fill the north edge from the west.
# The row stands as high as the core allows with its y on the 0.048 um M4 track
# pitch, so the pins sit on tracks.
set bin_pattern [flow_setting BIN_INDEX_PATTERN {bin[^0-9]*([0-9]+)}]
set channel 10.0
set track_pitch 0.048
set macro_height 42.0
set macro_y [expr {floor(($core_top - $macro_height) / $track_pitch + 1e-6) * $track_pitch}]

set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp $bin_pattern $name -> bin]} {
    error "floorplan: no bin index in $name"
  }
  dict lappend bins [scan $bin %d] $inst
}

set bin_count [dict size $bins]
foreach bin [lsort -integer [dict keys $bins]] {
  set pair [dict get $bins $bin]
  if {[llength $pair] != 2} {
    error "floorplan: bin $bin has [llength $pair] macros"
  }
  # The low half is the one named lo, else the first by name.
  set pair [lsort -dictionary -command {apply {{a b} {
    set a_low [regexp {(^|[^a-z])lo(w)?([^a-z]|$)} [$a getName]]
    set b_low [regexp {(^|[^a-z])lo(w)?([^a-z]|$)} [$b getName]]
    if {$a_low != $b_low} { return [expr {$b_low - $a_low}] }
    return [string compare [$a getName] [$b getName]]
  }}} $pair]
  lassign $pair low high

  set width [expr {[[$low getMaster] getWidth] / double($dbu)}]
  set pair_left [expr {$core_left + $bin * (2 * $width + $channel)}]
  place_macro -macro_name [$low getName] -location [list $pair_left $macro_y] -orientation MY
  place_macro -macro_name [$high getName] \
    -location [list [expr {$pair_left + $width + $channel}] $macro_y] -orientation R0
}

# EPOCH MACRO
# It ends the north row with its pins east, into a strip of its own beside the
# ports. The band below is shallower than the macro is tall, so it cannot stand there.
set epoch {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend epoch $inst
  }
}
if {[llength $epoch] != 1} {
  error "floorplan: expected one epoch macro, found [llength $epoch]"
}
set epoch [lindex $epoch 0]
set epoch_width [expr {[[$epoch getMaster] getWidth] / double($dbu)}]
set row_end [expr {$core_left + $bin_count * (2 * $width + $channel)}]
set pin_strip [expr {$core_right - $row_end - $epoch_width}]
if {$pin_strip < 2.0} {
  error "floorplan: [format %.2f $pin_strip] um left east of the epoch macro"
}
place_macro -macro_name [$epoch getName] -location [list $row_end $macro_y] -orientation MY
puts [format "floorplan: epoch macro pin strip %.2f um, logic band %.2f um" $pin_strip \
  [expr {$macro_y - $core_bottom}]]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr macro_count
  }
}
if {$macro_count != 2 * $bin_count + 1} {
  error "floorplan: $macro_count macros placed for $bin_count bins"
}

# TAPS AND END CAPS
# Row pieces narrower than 14 um (the pin channels, the epoch macro's pin strip) are
# dropped, since no tap would reach them, and stay free for the macros' wiring.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance 25 -halo_width_x 2 -halo_width_y 1 -row_min_width 14

# PINS
# All pins stand on the east edge beside the logic band, in groups by function.
# The band's 37 um of edge holds 385 M4 places at two tracks for 314 pins.
set scan_ports {}
set record_ports {}
set input_ports {}
set status_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match scan_* $name]} {
    lappend scan_ports $name
  } elseif {[string match rec_* $name] && [$bterm getIoType] eq "OUTPUT"} {
    lappend record_ports $name
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend input_ports $name
  } else {
    lappend status_ports $name
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $scan_ports] -region right:1-3
set_io_pin_constraint -pin_names [lsort -dictionary $input_ports] -region right:3-15.5
set_io_pin_constraint -pin_names [lsort -dictionary $status_ports] -region right:15.5-17
set_io_pin_constraint -pin_names [lsort -dictionary $record_ports] -region right:17-36.5
set_io_pin_constraint -group -pin_names [lsort -dictionary $scan_ports]
set_io_pin_constraint -group -pin_names [lsort -dictionary $input_ports]
set_io_pin_constraint -group -pin_names [lsort -dictionary $record_ports]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:* -exclude right:36.5-$die_height

# SCAN FLOPS
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# POWER GRID
# M1 and M2 rails under the rows, M5 straps over the whole slice, which are also the
# supply pins. The macros' M4 rails join the straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -macro -cells $macro_masters -halo {2 1 2 1}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
report_design_area
write_db $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def
