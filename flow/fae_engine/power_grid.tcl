add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE STRAP PATTERN
# The channels lie in the bus band, where no via stack may land, so their rows are fed
# through the slices' own M5 straps: the top's M5 straps continue those across each channel
# and meet them end to end. The pattern is read from the slice abstract, once for the west
# pair and once for the mirrored east pair.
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

# mesh over the die
# No M8 strap lies in the bus band at mid-height, so no via stack takes M6 from the bus there.
set band_bottom 74.0
set band_top 122.0
set south_sets [expr {int(($band_bottom - $core_bottom - 1.0 - 5.4 - 0.8) / 10.8) + 1}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 \
  -offset 1.0 -number_of_straps $south_sets
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 \
  -offset [expr {$band_top + 1.0 - $core_bottom}] -number_of_straps 6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: via stacks from M8 down to their M5 straps
define_pdn_grid -name slices -macro -cells fae_slice -voltage_domains CORE -grid_over_boundary \
  -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.08

# memories: M5 straps over their M4 pins
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo 2
add_pdn_connect -grid memories -layers {M4 M5}

# pdngen repairs the unfed channels with M8 straps and via stacks in the band, unless M8 is
# blocked there while it runs. It then warns of the channels (PDN-0178), which are joined to
# the slices' straps below.
set tech [[ord::get_db] getTech]
set band_block [odb::dbObstruction_create $block [$tech findLayer M8] \
  [[$block getDieArea] xMin] [expr {round($band_bottom * $dbu)}] \
  [[$block getDieArea] xMax] [expr {round($band_top * $dbu)}]]
pdngen
odb::dbObstruction_destroy $band_block

# CHANNEL STRAPS
# pdngen keeps its straps clear of the slices, so each channel strap that lines up with a
# slice strap is carried on across the channel, overlapping both slices' pins by a little.
proc join_channel {south north} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set overlap [expr {round(0.06 * $dbu)}]
  set bottom [[[$block findInst $south] getBBox] yMax]
  set top [[[$block findInst $north] getBBox] yMin]
  set joined 0
  set misses 0
  foreach net_name {VDD VSS} {
    set centres {}
    foreach slice [list $south $north] {
      foreach centre [strap_centres [$block findInst $slice] $net_name] {
        lappend centres [expr {round($centre * $dbu)}]
      }
    }
    set spans {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"
            || [$wire yMax] < $bottom || [$wire yMin] > $top} {
          continue
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {[lsearch -exact $centres $centre] >= 0 && [lsearch -exact $spans $centre] < 0} {
          odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [expr {$bottom - $overlap}] \
            [$wire xMax] [expr {$top + $overlap}] STRIPE
          lappend spans $centre
          incr joined
        }
      }
    }
    foreach centre $centres {
      if {[lsearch -exact $spans $centre] < 0} {
        incr misses
      }
    }
  }
  puts "power grid: $joined straps across the channel between $south and $north"
  if {$misses > 0} {
    error "power grid: $misses straps of $south and $north find no top strap across their channel"
  }
}

join_channel u_slice1 u_slice0
join_channel u_slice3 u_slice2
