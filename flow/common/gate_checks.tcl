set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_faults {}

# UNCONSTRAINED ENDPOINTS
set report_file [file join $result_dir gate_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report_file
set report [open $report_file]
set setup_lines [split [string trim [read $report]] "\n"]
close $report
foreach line $setup_lines {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    lappend gate_faults "timing: $warning"
  }
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend gate_faults "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend gate_faults "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend gate_faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend gate_faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend gate_faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend gate_faults "[expr {$unconnected - 5}] more supply pins have no net"
}

if {[llength $gate_faults] > 0} {
  foreach fault $gate_faults {
    puts "gate: $fault"
  }
  error "gate: [llength $gate_faults] faults, the stage stops"
}
puts "gate: no unconstrained endpoint, illegal macro or unconnected supply pin"
