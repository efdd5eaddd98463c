proc verdict {word text} {
  puts "$word flat_timing $::mode: $text"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  verdict FAIL "cannot run, $name is not set"
}

proc need_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      verdict FAIL "cannot run, $file is missing"
    }
  }
}

# INPUTS
# Each level's sign-off folder holds layout/final.v and parasitics/CORNER.spef.
set mode [setting FLAT_MODE func]
set sdc_files [setting FLAT_SDC]
set top [setting FLAT_TOP fae_engine]
set top_run [setting FLAT_TOP_RUN build/signoff/fae_engine]
set part_run [setting FLAT_PART_RUN build/signoff/fae_slice]
set part_instances [setting FLAT_PART_INSTANCES "u_slice0 u_slice1 u_slice2 u_slice3"]
set setup_corners [setting FLAT_SETUP_CORNERS SS]
set hold_corners [setting FLAT_HOLD_CORNERS "SS FF"]
set corners [lsort -unique [concat $setup_corners $hold_corners]]

set netlists [list $part_run/layout/final.v $top_run/layout/final.v]
need_files [concat $sdc_files $netlists]
foreach corner $corners {
  need_files [list $top_run/parasitics/$corner.spef $part_run/parasitics/$corner.spef]
  need_files [setting FLAT_LIBS_$corner]
}

# DESIGN
# Libraries are read without a corner and given to each corner's scene below.
if {[catch {
  foreach corner $corners {
    foreach library [setting FLAT_LIBS_$corner] {
      read_liberty $library
    }
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
} message]} {
  verdict FAIL "cannot run, the netlists could not be linked: $message"
}

foreach instance $part_instances {
  if {[get_cells -quiet $instance] eq ""} {
    verdict FAIL "cannot run, $top has no instance $instance"
  }
}

# PARASITICS
# The top and every slice copy are read under one name a corner, which that corner's
# scene then takes. Read with -corner instead, each read_spef replaces the corner's
# parasitics, so only the last slice read kept its wires.
foreach corner $corners {
  if {[catch {
    read_spef -name $corner $top_run/parasitics/$corner.spef
    foreach instance $part_instances {
      read_spef -name $corner -path $instance $part_run/parasitics/$corner.spef
    }
    define_scene $corner -mode [sta::cmd_mode_name] -liberty [setting FLAT_LIBS_$corner] -spef $corner
  } message]} {
    verdict FAIL "cannot run, parasitics at $corner: $message"
  }
}

foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    verdict FAIL "cannot run, $file: $message"
  }
}
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only where nothing loads its net (spare
# adder carries, unread ports).
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0}]
}

foreach corner $corners {
  sta::with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    verdict FAIL "cannot run, parasitic annotation at $corner unread: [string range $report 0 200]"
  }
  set bare {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name] && [loaded $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0 || $partial > 0} {
    verdict FAIL "cannot run, at $corner [llength $bare] loaded drivers have no parasitics and $partial have part:\
      [join [lrange $bare 0 2] {, }]"
  }
  puts "flat_timing parasitics $corner: $count drivers without parasitics, none of them loaded"
}

# SLACK
# Only paths between registers and macros are judged here, across the levels. Port
# budgets are the sign-off run's, which counts them from the mean clock arrival at the
# top's own registers; read flat, the slices' registers would move that mean.
proc worst {delay corner} {
  sta::with_output_to_variable report [list report_checks -path_delay $delay -scenes $corner \
    -from [all_registers] -to [all_registers] -format slack_only]
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $report]
  if {[llength $slacks] == 0} {
    verdict FAIL "cannot run, no $delay path timed at $corner: [string trim $report]"
  }
  set worst ""
  foreach {line slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set results {}
set failed {}
foreach corner $setup_corners {
  set slack [worst max $corner]
  lappend results "setup $corner $slack"
  if {$slack < 0} {
    lappend failed "setup $corner"
  }
}
foreach corner $hold_corners {
  set slack [worst min $corner]
  lappend results "hold $corner $slack"
  if {$slack < 0} {
    lappend failed "hold $corner"
  }
}

# WORST PATHS
foreach corner $setup_corners {
  report_checks -path_delay max -scenes $corner -from [all_registers] -to [all_registers] \
    -format end -group_path_count 5
}
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -from [all_registers] -to [all_registers] \
    -format end -group_path_count 5
}
foreach check $failed {
  lassign $check kind corner
  report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -scenes $corner \
    -from [all_registers] -to [all_registers] -format full_clock_expanded -fields {cap slew} -digits 2
}

if {[llength $failed] > 0} {
  verdict FAIL "negative slack in [join $failed {, }]: [join $results {, }] ps"
}
verdict PASS "worst slack [join $results {, }] ps"
