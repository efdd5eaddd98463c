set block [ord::get_db_block]
if {![info exists scan_chain_first]} {
  set scan_chain_first 0
}

# FLOPS OF THE CLOCK
# A flop's group is the clock gate that drives its clock pin, or the clock itself.
if {![info exists scan_band_height]} {
  set scan_band_height 5.0
}
set band_dbu [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
set groups [dict create]
foreach register [all_registers -clock $scan_clock -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set group $scan_clock
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group [[$driver getInst] getName]
      }
    }
  }
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $inst $x $y $group]
}
set flop_count 0
dict for {group members} $groups {
  incr flop_count [llength $members]
}
set chain_length [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]
if {$chain_length > $scan_chain_limit} {
  error "scan_stitch: $flop_count flops need chains of $chain_length, over $scan_chain_limit"
}

# ORDER
# Neighbours in a chain share a clock gate wherever they can, because a shift path between
# two gated branches carries their skew and draws hold buffers. The gate groups follow each
# other from west to east, and each group is walked in bands, east and west in turn.
set placed_groups {}
dict for {group members} $groups {
  set sum 0
  foreach entry $members {
    incr sum [lindex $entry 1]
  }
  lappend placed_groups [list $group [expr {$sum / double([llength $members])}]]
}
set flops {}
foreach entry [lsort -real -index 1 $placed_groups] {
  set bands [dict create]
  foreach flop [dict get $groups [lindex $entry 0]] {
    dict lappend bands [expr {[lindex $flop 2] / $band_dbu}] $flop
  }
  set westward 0
  foreach band [lsort -integer [dict keys $bands]] {
    set order [expr {$westward ? "-decreasing" : "-increasing"}]
    lappend flops {*}[lsort -integer $order -index 1 [dict get $bands $band]]
    set westward [expr {!$westward}]
  }
}
puts "scan_stitch: $flop_count flops of $scan_clock in [dict size $groups] clock gate groups"

# CHAINS
# SDFH has only QN, so every chain inverts at each stage.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] \
    [expr {($chain + 1) * $chain_length - 1}]]

  set port [expr {$scan_chain_first + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $port"
  }
  set previous [$scan_in getNet]
  set previous_group {}
  set gate_changes 0

  foreach entry $band {
    set inst [lindex $entry 0]
    if {$previous_group ne {} && [lindex $entry 3] ne $previous_group} {
      incr gate_changes
    }
    set previous_group [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The port leaves its tie-off net, and the tie cell goes once it drives nothing.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan_stitch: chain $port has [llength $band] flops and $gate_changes changes of clock gate"
}
