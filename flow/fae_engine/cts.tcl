source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# CLOCK TREES
# Clock wires are estimated on M5, where the tree runs, not at the platform's mean.
# The slice views carry their insertion delay on clk_core, and the tree builder balances the
# top's own flops, macros and the pass-through banks at the die edges to it. Skew is bounded,
# because the builder otherwise spends it on setup. Leaves drive 24 sinks at most, to keep
# leaf nets short in the crowded channels.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 5% \
  -sink_clustering_size 24

# PASS-THROUGH LEAF BUFFERS
# The legalizer keeps cells that are not members out of a region, so the tree's leaf buffers
# for the banks stand past the regions' inner ends, up to 70 um from their flops (96 ps of
# clock slew at TT against 60). Each leaf joins its bank's region and moves to the middle of
# its bank flops before legalizing. A leaf that also clocks flops outside the region keeps
# those and stays where the tree put it, and a copy of it takes the bank flops.
set block [ord::get_db_block]
foreach name {pass_west pass_east} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set leaves {}
  foreach flop [$region getRegionInsts] {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend leaves [[[$clock_pin getNet] getFirstOutput] getInst]
    }
  }

  set moved 0
  foreach leaf [lsort -unique $leaves] {
    set x 0
    set y 0
    set flops 0
    set inside {}
    set outside {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set flop [$iterm getInst]
      if {[$flop getRegion] ne $region} {
        lappend outside $iterm
        continue
      }
      lappend inside $iterm
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      incr flops
    }

    if {[llength $outside] > 0} {
      set clock_net [odb::dbNet_create $block [[[$leaf findITerm Y] getNet] getName]_$name]
      $clock_net setSigType CLOCK
      set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_$name]
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $clock_net
      foreach iterm $inside {
        $iterm disconnect
        $iterm connect $clock_net
      }
      puts "cts: [$leaf getName] split, [llength $inside] of its sinks in $name"
      set leaf $copy
    }
    $leaf setLocation [expr {round($x / double($flops))}] [expr {round($y / double($flops))}]
    $region addInst $leaf
    $group addInst $leaf
    incr moved
  }
  puts "cts: $moved leaf buffers moved into $name"
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again behind the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# Both corners and both modes stay loaded, so setup is repaired at SS and hold at FF.
set hold_margin [flow_setting HOLD_SLACK_MARGIN 10]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 3_cts
