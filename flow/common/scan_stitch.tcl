# Stitches the scan flops of one clock into chains by their placed location.
# Takes scan_clock, scan_chain_count and scan_chain_limit from the caller, and
# scan_chain_first, the number of its first port pair, where that is not 0.
# Flops are cut into bands by height, one band a chain. Each chain runs from its
# scan_in port west along the upper half of its band and back east along the lower
# half to its scan_out port, since the ports stand on the east edge.
# SDFH has only QN, so every chain inverts at each stage.

set block [ord::get_db_block]
if {![info exists scan_chain_first]} {
  set scan_chain_first 0
}

# FLOPS OF THE CLOCK
set flops {}
foreach register [all_registers -clock $scan_clock -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]
if {$chain_length > $scan_chain_limit} {
  error "scan_stitch: $flop_count flops need chains of $chain_length, over $scan_chain_limit"
}

# CHAINS
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] \
    [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  set port [expr {$scan_chain_first + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $port"
  }
  set previous [$scan_in getNet]

  foreach entry [concat $upper $lower] {
    set inst [lindex $entry 0]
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
  puts "scan_stitch: chain $port has [llength $band] flops"
}
