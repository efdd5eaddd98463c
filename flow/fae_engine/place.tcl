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

# REPAIR AND LEGALIZATION
# The scan enable and test mode are constants in the functional constraints, and
# repair would leave their nets, some 8,000 loads, without a buffer tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min

# GATE
source $flow_dir/../common/gate_checks.tcl

save_stage 2_place
write_verilog $result_dir/2_place.v
