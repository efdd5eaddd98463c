add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE STRAP PATTERN
# The top's M5 straps follow the slices' own, so the spine and channel rows get the slices'
# pattern. It is read from the slice abstract, once for the west pair and once for the
# mirrored east pair.
proc strap_centres {inst net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set centres {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      set centre [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2.0}]
      if {$mirrored} {
        set centre [expr {[$box xMin] + [$box xMax] - $centre}]
      }
      lappend centres [expr {$centre / $dbu}]
    }
  }
  return [lsort -real $centres]
}

proc slice_stripe {inst core_left} {
  set vdd [strap_centres $inst VDD]
  set vss [strap_centres $inst VSS]
  set shape [lindex [[lindex [[[$inst getMaster] findMTerm VDD] getMPins] 0] getGeometry] 0]
  set width [expr {double([$shape xMax] - [$shape xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
  set vdd_phase [expr {fmod([lindex $vdd 0] - $core_left, $pitch)}]
  set vss_phase [expr {fmod([lindex $vss 0] - $core_left, $pitch)}]
  set gap [expr {fmod($vss_phase - $vdd_phase + $pitch, $pitch)}]
  if {$gap < $pitch / 2} {
    return [list -width $width -pitch $pitch -offset $vdd_phase \
      -spacing [expr {$gap - $width}] -starts_with POWER]
  }
  return [list -width $width -pitch $pitch -offset $vss_phase \
    -spacing [expr {$pitch - $gap - $width}] -starts_with GROUND]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# CORE ROWS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach slice {u_slice0 u_slice2} {
  add_pdn_stripe -grid top -layer M5 {*}[slice_stripe [$block findInst $slice] $core_left]
}

# A second set at half the pitch halves the way along the macros' M4 pins to an M5 strap.
# With the slices' pattern alone the register files dropped 2.5% on VDD and 2.8% on VSS,
# mostly inside their own pins.
foreach slice {u_slice0 u_slice2} {
  set stripe [slice_stripe [$block findInst $slice] $core_left]
  set pitch [dict get $stripe -pitch]
  dict set stripe -offset [expr {fmod([dict get $stripe -offset] + $pitch / 2, $pitch)}]
  add_pdn_stripe -grid top -layer M5 {*}$stripe
}

# MESH OVER THE DIE
# No M8 strap of the mesh lies in the bus band at mid-height, so no via stack takes M6 from the
# bus over the slices or the spine.
# M8 carries no signal either, so its pairs are as wide as the layer allows (2.0 um) and
# stand 1.0 um apart, as its wide-metal spacing asks, because the spreading from the bump
# straps over M8 made most of the drop at the spine's register files (21.5 mV with pairs
# at 10.8 um, 17.2 mV with 1.6 um pairs at 5.4 um).
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set band_bottom [expr {$die_middle - 24.0}]
set band_top [expr {$die_middle + 24.0}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set south_sets [expr {int(($band_bottom - $core_bottom - 1.0 - $m8_pair) / $m8_pitch) + 1}]
set north_sets [expr {int(($core_top - $band_top - 1.0 - $m8_pair) / $m8_pitch) + 1}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset 1.0 -number_of_straps $south_sets
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$band_top + 1.0 - $core_bottom}] -number_of_straps $north_sets
# M9 carries no signal, so its straps are 3.2 um wide. On 1.6 um straps the spreading was
# most of the drop. Their pitch of 10 um divides the bumps' 50 um, and
# each rail's straps stand 5 um to either side of its bumps' centres, so that every 16 um pad
# lands on two straps of its rail. At a pitch of 10.8 um most pads met one, and the export
# queue's register files, 25 um from the nearest ground bump, dropped 2.22% on VSS.
set bump_vdd_x 14.744
set m9_width 3.2
set m9_pitch 10.0
# The offset places the first strap's centre line.
set m9_first [expr {$bump_vdd_x - $m9_pitch / 2}]
while {$m9_first - $m9_width / 2 < $core_left} {
  set m9_first [expr {$m9_first + $m9_pitch}]
}
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_first - $core_left}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A stack sized to the whole M8 strap leaves M6 landings over 1.5 um tall, above M6's
# maximum width of 0.64 um. Eight rows of cuts keep them at 0.61 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: via stacks from M8 down to their M5 straps
define_pdn_grid -name slices -macro -cells fae_slice -voltage_domains CORE -grid_over_boundary \
  -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.08 -max_rows 8

# memories: M5 straps over their M4 pins
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo 2
add_pdn_connect -grid memories -layers {M4 M5}

# CHANNEL STRAPS
# The slices' M5 pins stop 0.53 um inside their outline, so the channels' M5 straps cannot meet
# them end to end. An M8 pair of the mesh's width runs along the channels instead, with stacks
# onto every M5 strap of the channels and the spine, so the stage flops and the bus's port
# buffers draw from the M9 straps that cross it. The offset places the lower strap's centre
# line 2.5 um below the channels' centre line, so the pair is centred 1.0 um below it. The
# stacks' M6 landings cost the bus 1.2 um of M6 at mid-height, and its tracks pass above and
# below them.
set channel_middle [expr {([[[$block findInst u_slice1] getBBox] yMax] \
  + [[[$block findInst u_slice0] getBBox] yMin]) / 2.0 / $dbu}]
set channel_strap_width $m8_width
set channel_strap_spacing $m8_spacing
set window_bottom [expr {$channel_middle - 2 * $channel_strap_width - $channel_strap_spacing - 1.1}]
set window_top [expr {$channel_middle + 2 * $channel_strap_width + $channel_strap_spacing + 1.1}]
add_pdn_stripe -grid top -layer M8 -width $channel_strap_width -spacing $channel_strap_spacing \
  -pitch 10.8 -offset [expr {$channel_middle - $channel_strap_width - $channel_strap_spacing / 2 - $core_bottom}] \
  -number_of_straps 1

# SPINE STRAPS IN THE BAND
# The lower key macros stand mostly inside the band, where their M5 straps would reach M8 only
# at the band's edges (4.4% of VSS drop). Two more pairs cross the spine alone at the band's
# edges. As with the channel pair, each offset places the lower strap's centre line 2.5 um
# below the middle given, so the pairs are centred 21.5 um below and 18.0 um above the
# channels' centre line. The lower pair stands below the bus's 34.8 um of tracks and the
# upper one overlaps their top 1.9 um, so their stacks take little of the bus's M6. Placed
# among the bus tracks, they made the bus detour on M7 and M2. The upper pair stands 1.5 um
# lower than the lower one's mirror, where pdngen keeps both of its straps. They reach 3 um
# over the slices' inner edges, where they meet the M9 straps under the bumps beside the
# spine. Stopped at the spine they left the key macros 2.95% of VSS drop.
set spine_left [expr {[[[$block findInst u_slice0] getBBox] xMax] / double($dbu) - 3.0}]
set spine_right [expr {[[[$block findInst u_slice2] getBBox] xMin] / double($dbu) + 3.0}]
set spine_pair_offset 20.5
set spine_pair_middles [list [expr {$channel_middle - $spine_pair_offset}] [expr {$channel_middle + $spine_pair_offset - 1.5}]]
foreach middle $spine_pair_middles {
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch 10.8 \
    -offset [expr {$middle - $m8_width - $m8_spacing / 2 - $core_bottom}] -number_of_straps 1 \
    -starts_with POWER
}

# Elsewhere M8 is blocked in the band over the slices while pdngen runs, so no stack lands
# over them there. Over the spine it is blocked outside the pairs' windows. Each window
# leaves a pair's height and 1.1 um more on either side of its middle, since pdngen drops or
# narrows a strap to keep the 1.0 um wide-metal spacing to a blockage. pdngen then warns of nothing.
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set die [$block getDieArea]
set window_half [expr {2 * $m8_width + $m8_spacing + 1.1}]
set spine_windows [list [lindex $spine_pair_middles 0] $channel_middle [lindex $spine_pair_middles 1]]
set band_blocks {}
foreach {x0 x1} [list [$die xMin] [expr {round($spine_left * $dbu)}] \
                      [expr {round($spine_right * $dbu)}] [$die xMax]] {
  foreach {y0 y1} [list $band_bottom $window_bottom $window_top $band_top] {
    lappend band_blocks [odb::dbObstruction_create $block $m8 $x0 [expr {round($y0 * $dbu)}] \
      $x1 [expr {round($y1 * $dbu)}]]
  }
}
set y0 $band_bottom
foreach middle [concat $spine_windows [expr {$band_top + $window_half}]] {
  set y1 [expr {min($middle - $window_half, $band_top)}]
  if {$y1 > $y0} {
    lappend band_blocks [odb::dbObstruction_create $block $m8 [expr {round($spine_left * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($spine_right * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  set y0 [expr {$middle + $window_half}]
}
pdngen
foreach band_block $band_blocks {
  odb::dbObstruction_destroy $band_block
}
