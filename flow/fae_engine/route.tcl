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

# CLOCK ARRIVAL AT THE PORT BANKS
# With PORT_SKEW set (ps), the pass-through banks' registers, the port registers farthest from
# the tree's centre, are brought within that of the mean clock arrival at all registers, from
# which the port budgets count and to which sign-off holds port registers at every corner. The
# tree builder balances the latencies that it estimates. At the 1,100 MHz grade the branch to
# the east bank leaves the spine through the bus band, where its route runs round the upper
# key macros; behind that wire's slew a BUFx4 took 138 ps, and the bank's 544 registers were
# clocked 83 ps after the mean at SS (sign-off's limit 45.5). Arrivals are the slow corner's
# on the global routes, and the change comes ahead of timing repair, which then sees the
# clock as it will be. While a bank register is over, the tree buffer with the largest stage
# delay times the number of registers over below it becomes the tree's largest buffer. A
# buffer qualifies only if it clocks registers alone, no macro, slice or clock gate, and
# every one of them arrives after the mean and stays at or after the new mean once the
# buffer is upsized: an early bank register costs the ports' hold, as the pass-through's
# outputs count from the mean too.
set port_skew [flow_setting PORT_SKEW 0]
if {$port_skew > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set largest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {[$path arrival] * 1e12}]
  }
  # The buffer that drives an instance's input net, or NULL at a port
  proc tree_driver {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    return [$driver getInst]
  }
  # The sinks below a tree buffer, by name: a register's name, or "" for any other sink (a
  # macro, a slice or a clock gate), whose own latency the tree builder balanced
  proc tree_registers {buffer} {
    set found {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
        lappend found {*}[tree_registers $inst]
      } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      } else {
        lappend found ""
      }
    }
    return $found
  }
  set bank_registers {}
  foreach name {pass_west pass_east} {
    foreach inst [[$block findRegion $name] getRegionInsts] {
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend bank_registers [$inst getName]
      }
    }
  }
  set clock_pins {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend clock_pins $clock_pin
    }
  }
  # The mean clock arrival at all registers, and each register's arrival by name
  proc register_arrivals {clock_pins arrivals_name} {
    upvar $arrivals_name arrival
    array unset arrival
    set sum 0.0
    foreach clock_pin $clock_pins {
      set at [clock_arrival [sta::db_to_sta_pin $clock_pin]]
      set arrival([[$clock_pin getInst] getName]) $at
      set sum [expr {$sum + $at}]
    }
    return [expr {$sum / [llength $clock_pins]}]
  }
  set upsized 0
  set refused {}
  for {set round 0} {$round < 16} {incr round} {
    set mean [register_arrivals $clock_pins arrival]
    set over {}
    set worst 0.0
    foreach name $bank_registers {
      set late [expr {$arrival($name) - $mean}]
      set worst [expr {max($worst, $late)}]
      if {$late > $port_skew} {
        lappend over $name
      }
    }
    puts [format "route: %d bank registers over %s ps of the mean clock arrival, worst %.1f ps" \
      [llength $over] $port_skew $worst]
    if {![llength $over]} {
      break
    }
    array unset count
    foreach name $over {
      # The register's leaf, then each buffer above it
      set buffer [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
      set buffer [expr {$buffer eq "NULL" ? "NULL" : [$buffer getInst]}]
      while {$buffer ne "NULL"} {
        set key [$buffer getName]
        if {![info exists count($key)]} {
          set count($key) 0
        }
        incr count($key)
        set buffer [tree_driver $buffer]
      }
    }
    set candidates {}
    foreach key [array names count] {
      set buffer [$block findInst $key]
      if {[$buffer getMaster] eq $largest || [lsearch -exact $refused $key] >= 0} {
        continue
      }
      set below [tree_registers $buffer]
      set all_late 1
      foreach name $below {
        if {$name eq "" || $arrival($name) <= $mean} {
          set all_late 0
          break
        }
      }
      if {!$all_late} {
        continue
      }
      set out [clock_arrival [sta::db_to_sta_pin [$buffer findITerm Y]]]
      set parent [tree_driver $buffer]
      set in 0.0
      if {$parent ne "NULL"} {
        set in [clock_arrival [sta::db_to_sta_pin [$parent findITerm Y]]]
      }
      lappend candidates [list [expr {($out - $in) * $count($key)}] $key [expr {$out - $in}]]
    }
    # The best candidate that leaves every register below it at or after the new mean, so
    # that no port register is moved early, where the ports' hold would pay for it
    set chosen ""
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate score key stage
      set buffer [$block findInst $key]
      set master [[$buffer getMaster] getName]
      replace_cell [sta::db_to_sta_inst $buffer] [$largest getName]
      set new_mean [register_arrivals $clock_pins trial]
      set earliest {}
      foreach name [tree_registers $buffer] {
        lappend earliest [expr {$trial($name) - $new_mean}]
      }
      set earliest [tcl::mathfunc::min {*}$earliest]
      if {$earliest >= 0} {
        puts [format "route: %s (%s, stage %.1f ps, %d registers over below it) made %s" $key \
          $master $stage $count($key) [$largest getName]]
        set chosen $key
        break
      }
      replace_cell [sta::db_to_sta_inst $buffer] $master
      lappend refused $key
      puts [format "route: %s (%s) kept, since upsized it would clock a register %.1f ps before the mean" \
        $key $master [expr {-$earliest}]]
    }
    if {$chosen eq ""} {
      puts "route: no tree buffer above the late bank registers can be upsized"
      break
    }
    incr upsized
  }
  if {$upsized} {
    # The wider buffers are legalized, and the nets of every cell moved are routed again.
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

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
proc route_until_clean {tag} {
  global drc_report
  set left -1
  for {set call 1} {$call <= 6} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 0
    set before $left
    set left [route_violations $drc_report]
    puts "route: $tag detailed routing call $call left $left violations"
    if {$left == 0 || ($before >= 0 && $left >= $before)} {
      break
    }
  }
}
route_until_clean first

# REPAIR ON THE DETAILED ROUTES
# With ROUTED_REPAIR set, the pins over their slew or capacitance limits on the detailed
# routes, extracted as sign-off extracts them, have their drivers resized, or a buffer put
# beside a driver that has no larger size, and only the nets of those cells are routed again. At the 1,100 MHz grade the routing calls that cleared
# the faults at the key macros' corners lengthened nets that the global routes had not
# foretold: eight pins over the slew limit at SS, the worst 494 ps at a slice's input behind
# an INVx1 that drove 27.7 fF. Repair by buffering is not used here, since it sees only
# estimated wires: on that layout it found 1,997 slew faults where the extracted routes had
# eight, and its 6,896 buffers overflowed global routing.
proc limit_violators {} {
  global result_dir
  set report $result_dir/4_route_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "route: unparsed line in the limit report: $line"
    }
  }
  return [lsort -unique $pins]
}
if {[flow_setting ROUTED_REPAIR 0]} {
  source [file join $flow_dir .. common extract.tcl]
  set repair_def $result_dir/4_route_repair.def
  set spef_file $result_dir/4_route_repair.spef
  write_def $repair_def
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  lappend lefs $slice_lef
  extract_routed_def $platform_dir $repair_def $spef_file $lefs \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz [flow_setting THREADS 4] \
    $result_dir/4_route_repair_extraction.log
  # One set of extraction rules serves every corner, and the file is read for all scenes.
  read_spef $spef_file
  file delete $repair_def $spef_file
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Masters that resizing may choose, by kind and flavour, smallest first
  array set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x[0-9]+f?(_ASAP7_75t_.*)$} $name -> kind flavour]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [llength [get_lib_cells -quiet $name]]} {
        lappend sizes($kind$flavour) [list [$master getWidth] $name]
      }
    }
  }
  foreach key [array names sizes] {
    set sizes($key) [lsort -integer -index 0 $sizes($key)]
  }

  global_route -start_incremental
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set resized {}
  for {set round 1} {$round <= 4} {incr round} {
    set pins [limit_violators]
    puts "route: [llength $pins] pins over their slew or capacitance limits on the extracted routes"
    if {![llength $pins]} {
      break
    }
    # Each driver of a net with a pin over, with that net
    array unset driven
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driven([get_name [get_property $driver instance]]) $net
      }
    }
    set changed 0
    foreach name [lsort [array names driven]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set next ""
      if {[regexp {^HB[0-9]xp67(_ASAP7_75t_.*)$} $master -> flavour]} {
        # A delay cell that repair used as a buffer becomes the smallest buffer, if hold
        # through it then still holds its margin.
        set next BUFx2$flavour
      } elseif {[regexp {^(.+?)x[0-9]+f?(_ASAP7_75t_.*)$} $master -> kind flavour] &&
                [info exists sizes($kind$flavour)]} {
        set width [[$inst getMaster] getWidth]
        foreach size $sizes($kind$flavour) {
          if {[lindex $size 0] > $width} {
            set next [lindex $size 1]
            break
          }
        }
      }
      if {$next eq "" && [regexp {_ASAP7_75t_(.*)$} $master -> flavour]} {
        # A cell with no larger size, such as a scan register, drives the net through a
        # buffer put beside it.
        lassign [$inst getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavour -net $driven($name) \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name slew_buffer -net_name slew_net]
        set buffer_name [get_name $buffer]
        puts "route: $name ($master) drives its net through $buffer_name"
        lappend resized $buffer_name
        incr changed
        continue
      }
      if {$next eq ""} {
        puts "route: $name ($master) has no larger size"
        continue
      }
      replace_cell [sta::db_to_sta_inst $inst] $next
      if {[string match HB* $master]} {
        set hold [get_property [sta::db_to_sta_pin [$inst findITerm Y]] slack_min]
        if {$hold < $hold_margin} {
          replace_cell [sta::db_to_sta_inst $inst] $master
          puts "route: $name ($master) kept, since as $next it leaves $hold ps of hold"
          continue
        }
      }
      puts "route: $name $master made $next"
      lappend resized $name
      incr changed
    }
    if {!$changed} {
      break
    }
  }

  # Resized cells are legalized with every other cell held, and their nets lose their wires.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set rerouted 0
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[dict exists $start_cells $key]
        && [dict get $start_cells $key] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "route: [llength [lsort -unique $resized]] cells resized or added on the detailed routes, $rerouted nets to route again"
  global_route -end_incremental
  route_until_clean repaired
}
save_stage 4_route
