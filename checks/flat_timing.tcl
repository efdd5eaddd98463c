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
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [setting FLAT_LIBS_$corner] {
      read_liberty -corner $corner $library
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

foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    verdict FAIL "cannot run, $file: $message"
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
foreach corner $corners {
  if {[catch {
    read_spef -corner $corner $top_run/parasitics/$corner.spef
    foreach instance $part_instances {
      read_spef -corner $corner -path $instance $part_run/parasitics/$corner.spef
    }
  } message]} {
    verdict FAIL "cannot run, parasitics at $corner: $message"
  }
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

if {[llength $failed] > 0} {
  foreach corner $setup_corners {
    report_checks -path_delay max -scenes $corner -from [all_registers] -to [all_registers] \
      -format end -group_path_count 5
  }
  foreach corner $hold_corners {
    report_checks -path_delay min -scenes $corner -from [all_registers] -to [all_registers] \
      -format end -group_path_count 5
  }
  verdict FAIL "negative slack in [join $failed {, }]: [join $results {, }] ps"
}
verdict PASS "worst slack [join $results {, }] ps"
