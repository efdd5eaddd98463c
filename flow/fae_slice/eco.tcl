source [file join [file dirname [info script]] .. common platform.tcl]

set start_db [flow_setting START_DB build/fae_slice/pnr/5_route.odb]
set edits_file [flow_setting ECO_EDITS $result_dir/eco_edits.tcl]
read_db $start_db
set sdc_file [flow_setting SDC_FILE constraints/fae_slice.func.sdc]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Places and masters of every cell but the fill, and the pins of every net, against
# which the figures and the nets to route again are taken at the end.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set start_nets [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_signature $net]
}
array set start_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    set start_touch([$inst getName]) 1
  }
}

# CELLS THAT DRIVE NOTHING
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match TAPCELL* [$master getName]]
    && ![regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# START FILL
set start_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}

remove_fillers
global_route -start_incremental

# EDITS
# The edit file names nets of the database in one of three ways: a new net by name,
# the net on a pin of a cell, or the net on a port.
set new_cells {}

proc edit_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $name/$pin"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port $name"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  return $net
}

proc create_cell {name master_name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

proc eco_cell {name master_name connections} {
  set inst [create_cell $name $master_name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [edit_net $reference]
  }
}

# New registers take the scan twin of their master, as scan_swap.tcl gives it. Their
# clock, enable and chain are joined once they have a place.
set new_registers {}
proc eco_register {name master_name group connections} {
  global new_registers
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    error "eco: register $name has no scan twin for $master_name"
  }
  set inst [create_cell $name SDF${edge}x${drive}_$suffix]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [edit_net $reference]
  }
  lappend new_registers [list $inst $group]
}

proc eco_connect {target reference} {
  set block [ord::get_db_block]
  set net [edit_net $reference]
  lassign $target kind name pin
  if {$kind eq "pin"} {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
}

# Cells that drove nothing before the edits are left as they are.
array set idle_before {}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && [drives_nothing $inst]} {
    set idle_before([$inst getName]) 1
  }
}
puts "eco: [array size idle_before] cells drove nothing at the start"

source $edits_file
puts "eco: [llength $new_cells] cells added by the edits, [llength $new_registers] of them registers"

# DEAD LOGIC
# Gates of the old cones that now drive nothing go, and then the gates behind them.
set removed_cells {}
set candidates {}
foreach inst [$block getInsts] {
  lappend candidates [$inst getName]
}
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [info exists idle_before($name)] || ![dict exists $start_cells $name]
        || ![is_logic $inst] || ![drives_nothing $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# FIRST PLACES
# Each new cell starts at the mean place of the drivers of its inputs and the loads of
# its outputs, in rounds, so that cells among new cells follow those that have a place.
# The macros' row holds no cells, so the start is kept below it.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set still {}
  set places {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wanted [expr {[$iterm isInputSignal] ? "output" : "input"}]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]
            && ([$other isOutputSignal] ? "output" : "input") eq $wanted} {
          lappend points [pin_place $other]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend places $inst [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
  }
  foreach {inst x y} $places {
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, $band_top - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Chains of new cells are then drawn together: each moves to the mean place of every
# pin on its nets, new cells included, over a few rounds. Nets of more than 16 pins
# would pull every cell to the middle and are left out.
for {set round 0} {$round < 12} {incr round} {
  set places {}
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_place $other] px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr count
        }
      }
    }
    if {$count > 0} {
      lappend places $inst [expr {round($x / double($count))}] [expr {round($y / double($count))}]
    }
  }
  foreach {inst x y} $places {
    set master [$inst getMaster]
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
      [expr {max([$core yMin], min($y, $band_top - [$master getHeight]))}]
  }
}

# CLOCKS OF THE NEW REGISTERS
# A register's group is the clock gate behind its clock pin, or the clock port. A new
# register takes the clock and scan enable nets of the nearest register of its group
# whose clock net feeds no clock gate and has taken no new register yet. A leaf in front
# of a clock gate moved the gated registers' clock and with it the timing views of the
# slice's ports, and on the repaired slice a leaf that took two new registers reached
# 63.5 ps of clock slew at TT against 60 ps.
proc clock_group {net} {
  global group_of_net
  if {[info exists group_of_net($net)]} {
    return $group_of_net($net)
  }
  set group ""
  if {[llength [$net getBTerms]] > 0} {
    set group [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set group [$driver getName]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set group [clock_group [$input getNet]]
        }
      }
    }
  }
  set group_of_net($net) $group
  return $group
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    lappend scan_flops $inst [clock_group [[$inst findITerm CLK] getNet]]
  }
}

proc feeds_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_limit 1
array set leaf_added {}
foreach entry $new_registers {
  lassign $entry register group
  set candidates {}
  foreach {flop flop_group} $scan_flops {
    if {$flop_group eq $group} {
      lappend candidates [list [distance $register $flop] $flop]
    }
  }
  if {$candidates eq {}} {
    error "eco: no register of group $group for [$register getName]"
  }
  set candidates [lsort -integer -index 0 $candidates]
  set nearest [lindex $candidates 0 1]
  foreach candidate $candidates {
    set flop [lindex $candidate 1]
    set net [[$flop findITerm CLK] getNet]
    set name [$net getName]
    if {![info exists leaf_added($name)]} {
      set leaf_added($name) 0
    }
    if {$leaf_added($name) < $leaf_limit && ![feeds_clock_gate $net]} {
      set nearest $flop
      break
    }
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  incr leaf_added([$clock_net getName])
  [$register findITerm CLK] connect $clock_net
  [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# SCAN CHAINS
# The chains are traced from their scan_in ports through the repeaters on them. Each new
# register goes in after the nearest flop of its clock group, ahead of that flop's
# successor. Where the chains of its group are full (at scan_chain_limit flops), the
# nearest flop of any group takes it, at the cost of a gate change on the shift path.
set scan_chain_count 8
set scan_chain_limit 400

proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

array set chain_of {}
array set next_of {}
array set chain_size {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set chain_size($chain) 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [lindex $loads 0]
    if {[info exists chain_of($flop)]} {
      error "eco: chain $chain loops at [$flop getName]"
    }
    set chain_of($flop) $chain
    incr chain_size($chain)
    if {$previous ne {}} {
      set next_of($previous) $flop
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  puts "eco: chain $chain traced with $chain_size($chain) flops"
}

set other_group 0
foreach entry $new_registers {
  lassign $entry register group
  set nearest {}
  foreach wanted [list $group {}] {
    set best 0
    foreach {flop flop_group} $scan_flops {
      if {($wanted ne {} && $flop_group ne $wanted) || ![info exists next_of($flop)]
          || $chain_size($chain_of($flop)) >= $scan_chain_limit} {
        continue
      }
      set gap [distance $register $flop]
      if {$nearest eq {} || $gap < $best} {
        set nearest $flop
        set best $gap
      }
    }
    if {$nearest ne {}} {
      break
    }
  }
  if {$nearest eq {}} {
    error "eco: no chain has room for [$register getName]"
  }
  if {[dict get $scan_flops $nearest] ne $group} {
    incr other_group
  }
  set follower $next_of($nearest)
  set scan_in [[$follower findITerm SI] getNet]
  [$register findITerm SI] connect $scan_in
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect [[$register findITerm QN] getNet]
  set chain $chain_of($nearest)
  set next_of($nearest) $register
  set next_of($register) $follower
  set chain_of($register) $chain
  incr chain_size($chain)
  lappend scan_flops $register $group
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts "eco: chain $chain holds $chain_size($chain) flops"
}
puts "eco: $other_group new flops follow a flop of another clock group"

# LEGALIZATION
# Every start cell is locked, so only new cells find sites. They stay locked through
# the repairs below, whose new cells are the only others to move.
proc lock_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
lock_start_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Only new cells and the nets whose pins changed are open to repair. Start cells and
# every other net are held with dont_touch, which is taken off again before writing.
proc changed_nets {} {
  global block start_nets
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

set open_nets [changed_nets]
array set open {}
foreach net $open_nets {
  set open([$net getName]) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![info exists open([$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $open_nets] nets open to repair"
report_checks -path_delay max -group_path_count 2 -fields {fanout cap} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

global_route -start_incremental
estimate_parasitics -global_routing
repair_design

# Sizing comes first, since it adds no cells, and buffers only cure what it leaves.
repair_timing -setup -setup_margin 0 -skip_buffering
repair_timing -setup -setup_margin 0
set hold_margin [flow_setting HOLD_SLACK_MARGIN 15]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
lock_start_cells
detailed_placement
global_route -end_incremental

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![info exists start_touch([$inst getName])]} {
    $inst setDoNotTouch 0
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# WIRES OF THE CHANGED NETS
# Nets whose pins changed lose their wires and are routed again from their new guides.
set rerouted {}
foreach net [changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets to route"

# Global routing drops the wires of other nets whose guides it moved round congestion.
array set routed {}
foreach net $rerouted {
  set routed([$net getName]) 1
}
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists routed($name)] && [dict exists $start_wires $name]
      && [dict get $start_wires $name] ne {} && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco: $unwired other nets lost their wires in global routing"

# DETAILED ROUTE
# A route that stops on a pin it cannot reach (DRT-1231), also on nets that were not
# touched, is run again once with every signal wire taken off and the guides kept.
# Antenna faults on rerouted nets are repaired and routed again, up to three times.
proc route_changes {} {
  global result_dir block rerouted
  set failed [catch {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
      -output_drc $result_dir/eco_drc.rpt -verbose 0
  } message]
  if {!$failed} {
    return
  }
  puts "eco: detailed route stopped ($message), routing every signal net again"
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $net
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $result_dir/eco_drc.rpt -verbose 0
}
repair_antennas -ratio_margin 30
route_changes
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  route_changes
}

# FILL
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
# The start fill goes back under its own name wherever no new cell stands, and only
# the gaps left beside new cells are filled anew.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set new_spans {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend new_spans($y) [list [$box xMin] [$box xMax]]
  }
}
set fill_kept 0
foreach record $start_fill {
  lassign $record name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[info exists new_spans($y)]} {
    foreach span $new_spans($y) {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_kept
}
puts "eco: start fill kept $fill_kept of [llength $start_fill]"

set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
set fill_count [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_cells
puts "eco: fill cells added in the gaps [expr {[llength [$block getInsts]] - $fill_count}]"
global_connect
check_placement -verbose

# FIGURES
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
set removed [expr {[dict size $start_cells] - $kept}]
puts "eco: cells added $added ([llength $new_cells] by the edits), removed $removed, resized $resized, moved $moved"

# The router also moves the wires of untouched nets to make way.
array unset routed
array set routed {}
foreach net $rerouted {
  set routed([$net getName]) 1
}
set shifted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists routed($name)] && [dict exists $start_wires $name]
      && [dict get $start_wires $name] ne [wire_signature $net]} {
    incr shifted
  }
}
puts "eco: nets rerouted [expr {[llength $rerouted] + $shifted}] ([llength $rerouted] with changed pins,\
  $shifted others: $unwired unwired by global routing, [expr {$shifted - $unwired}] moved aside in detailed routing)"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $result_dir/eco.odb
write_def $result_dir/eco.def
write_verilog $result_dir/eco.v
write_abstract_lef -bloat_occupied_layers $result_dir/fae_slice.lef

# REPORTS
set antenna_faults [check_antennas]
detailed_route -check_only -output_drc $result_dir/eco_check_drc.rpt -verbose 0
set report [open $result_dir/eco_check_drc.rpt]
set drc_faults [regexp -all -line {^\s*violation type} [read $report]]
close $report
source [flow_setting ECO_STEPS tools/eco_steps.tcl]
set wiring_faults [count_wiring_faults]
puts "eco: violations $drc_faults of routing rules, $antenna_faults of antenna rules, $wiring_faults in the wiring"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
puts [format "eco: worst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
