# MACRO CLOCK GATES
# A gate that drives a macro's clock pin alone stands beside that pin, just outside the
# macro's halo, so that its gated net stays a few microns long and the gate is the leaf
# of the tree that clocks the macro. Legalization then takes it to the nearest free site.
# A design without such gates is left as it is.
set macro_gate_gap 2.5
set dbu [$block getDbUnitsPerMicron]
set macro_gate_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] macro_left macro_right
  foreach clock_pin [$inst getITerms] {
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![string match {*clk} [[$clock_pin getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      error "macro_gates: [[$driver getInst] getName] drives more than the clock pin of [$inst getName]"
    }

    set gate [$driver getInst]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gate_width [[$gate getMaster] getWidth]
    set gate_height [[$gate getMaster] getHeight]
    if {$pin_x - $macro_left < $macro_right - $pin_x} {
      set x [expr {$macro_left - round($macro_gate_gap * $dbu) - $gate_width}]
    } else {
      set x [expr {$macro_right + round($macro_gate_gap * $dbu)}]
    }
    $gate setLocation $x [expr {$pin_y - $gate_height / 2}]
    $gate setPlacementStatus PLACED
    incr macro_gate_count
  }
}
if {$macro_gate_count > 0} {
  puts "macro_gates: $macro_gate_count clock gates placed beside their macros' clock pins"
}
