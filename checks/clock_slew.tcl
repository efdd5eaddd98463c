proc verdict {word text} {
  puts "$word clock_slew $::mode: $text"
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

set mode [setting CLOCK_SLEW_MODE mode]
set sdc_files [setting CLOCK_SLEW_SDC]
set corners [setting CLOCK_SLEW_CORNERS "SS TT FF"]
need_files $sdc_files

# SDC TEXT
# Lines that name -clock_path, comments aside, are counted before the SDC runs, so
# that a limit behind a branch not taken is noticed.
set text_limits 0
foreach file $sdc_files {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\M[^#]*-clock_path} $line]} {
      incr text_limits
    }
  }
}

# DESIGN
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    set libraries [setting CLOCK_SLEW_LIBS_$corner]
    need_files $libraries
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  if {[info exists env(CLOCK_SLEW_DEF)] && $env(CLOCK_SLEW_DEF) ne ""} {
    set lefs [setting CLOCK_SLEW_LEFS]
    need_files [concat $lefs [list $env(CLOCK_SLEW_DEF)]]
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $env(CLOCK_SLEW_DEF)
    set parasitics "estimated from placement"
  } else {
    set netlists [setting CLOCK_SLEW_NETLIST]
    need_files $netlists
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design [setting CLOCK_SLEW_TOP]
    set parasitics "from SPEF"
  }
} message]} {
  verdict FAIL "cannot run, the design could not be read: $message"
}

# SDC
# Each set_max_transition call is recorded as the SDC runs, so loops and variables
# in it are resolved.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
    set objects [lindex [lsearch -inline -all -not -glob $args -*] end]
    foreach clock [get_clocks $objects] {
      lappend ::clock_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    verdict FAIL "cannot run, $file: $message"
  }
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

if {[llength $clock_limits] == 0} {
  if {$text_limits > 0} {
    verdict FAIL "cannot run, the SDC text has $text_limits -clock_path limits but none was applied"
  }
  verdict PASS "the SDC sets no clock-path slew limit ([join $sdc_files {, }] read, no set_max_transition -clock_path)"
}

# PARASITICS
set_propagated_clock [all_clocks]
if {$parasitics eq "from SPEF"} {
  foreach corner $corners {
    set spef [setting CLOCK_SLEW_SPEF_$corner]
    need_files $spef
    if {[catch {read_spef -corner $corner $spef} message]} {
      verdict FAIL "cannot run, $spef: $message"
    }
  }
} else {
  estimate_parasitics -placement
}

# SLEWS
# The tightest limit of each clock binds. The slew of a pin at a corner is the
# larger of its rise and fall values.
set limit_of [dict create]
foreach {clock value} $clock_limits {
  if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
    dict set limit_of $clock $value
  }
}

set checked 0
set over {}
set worst_margin ""
set tree_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $limit_of $name]} {
      dict lappend tree_pins $name $pin
    }
  }
}
dict for {clock limit} $limit_of {
  if {![dict exists $tree_pins $clock]} {
    verdict FAIL "cannot run, no clock tree pin found for $clock"
  }
  foreach pin [dict get $tree_pins $clock] {
    foreach corner $corners {
      sta::with_output_to_variable report [list report_slews -scenes $corner $pin]
      set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $report]
      if {[llength $values] < 4} {
        verdict FAIL "cannot run, unread slew of [get_full_name $pin] at $corner: $report"
      }
      set slew [expr {max([lindex $values 1], [lindex $values 3])}]
      incr checked
      set margin [expr {$limit - $slew}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst "[get_full_name $pin] $slew at $corner, limit $limit on $clock"
      }
      if {$slew > $limit} {
        lappend over "[get_full_name $pin]@$corner"
      }
    }
  }
}

if {[llength $over] > 0} {
  verdict FAIL "[llength $over] of $checked clock pin slews over the limit, worst $worst ($parasitics); first [lrange $over 0 2]"
}
verdict PASS "$checked clock pin slews within the limit, worst $worst ($parasitics)"
