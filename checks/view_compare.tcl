proc fail {text} {
  puts "FAIL view_compare $::side: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  fail "cannot run, $name is not set"
}

proc need_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      fail "cannot run, $file is missing"
    }
  }
}

# INPUTS
# One session times one side: the slice's routed netlist with its parasitics (flat), or
# its timing view inside a wrapper of the same ports (view). Both get the same context.
set side session
set side [setting VIEW_SIDE]
set top [setting VIEW_TOP fae_slice]
set netlist [setting VIEW_NETLIST]
set corners [setting VIEW_CORNERS "SS FF"]
set clock_port [setting VIEW_CLOCK clk_core]
set period [setting VIEW_PERIOD 1000]
set slew [setting VIEW_SLEW 20]
set load [setting VIEW_LOAD 5]
set table [setting VIEW_OUT]
set case [setting VIEW_CASE "scan_en=0"]
set derate [setting VIEW_DERATE "0.95 1.05"]
set sram_derate [setting VIEW_SRAM_DERATE "0.90 1.10"]
if {$side ni {flat view}} {
  fail "cannot run, VIEW_SIDE is $side, not flat or view"
}
need_files [list $netlist]
foreach corner $corners {
  if {$side eq "flat"} {
    need_files [concat [setting VIEW_LIBS_$corner] [list [setting VIEW_SPEF_$corner]]]
  } else {
    need_files [list [setting VIEW_LIB_$corner]]
  }
}

# WRAPPER
# The view side instantiates the view in a module with the netlist's own port
# declarations, so that both sides time the same port names.
proc port_declarations {netlist top} {
  set file [open $netlist]
  set inside 0
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $top}]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $line all direction range name]} {
      lappend declarations $all $direction $range $name
    }
  }
  close $file
  if {[llength $declarations] == 0} {
    fail "cannot run, no port declarations of module $top in $netlist"
  }
  return $declarations
}

if {$side eq "view"} {
  set declarations [port_declarations $netlist $top]
  set wrapper [file rootname $table].wrapper.v
  set ports {}
  set lines {}
  set connections {}
  foreach {line direction range name} $declarations {
    lappend ports $name
    lappend lines "  $direction [string trim $range] $name;"
    lappend connections ".$name\($name\)"
  }
  set file [open $wrapper w]
  puts $file "module ${top}_view_top ([join $ports {, }]);"
  puts $file [join $lines "\n"]
  puts $file "  $top u_view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

# DESIGN
if {[catch {
  foreach corner $corners {
    if {$side eq "flat"} {
      foreach library [setting VIEW_LIBS_$corner] {
        read_liberty $library
      }
    } else {
      read_liberty [setting VIEW_LIB_$corner]
    }
  }
  if {$side eq "flat"} {
    read_verilog $netlist
    link_design $top
  } else {
    read_verilog $wrapper
    link_design ${top}_view_top
  }
} message]} {
  fail "cannot run, the design could not be linked: $message"
}

foreach corner $corners {
  if {[catch {
    if {$side eq "flat"} {
      read_spef -name $corner [setting VIEW_SPEF_$corner]
      define_scene $corner -mode [sta::cmd_mode_name] -liberty [setting VIEW_LIBS_$corner] -spef $corner
    } else {
      define_scene $corner -mode [sta::cmd_mode_name] -liberty [list [setting VIEW_LIB_$corner]]
    }
  } message]} {
    fail "cannot run, corner $corner: $message"
  }
}

# CONTEXT
# Ports are timed against an ideal clock of the same period, so that a port path and a
# register path never share a launching clock. The derates are the top's, which it
# applies to the view's delay arcs as to any cell's.
if {[get_ports -quiet $clock_port] eq ""} {
  fail "cannot run, no clock port $clock_port"
}
create_clock -name core -period $period [get_ports $clock_port]
create_clock -name outside -period $period
set_propagated_clock [get_clocks core]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock outside $data_inputs
set_output_delay 0 -clock outside [all_outputs]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
foreach pair [expr {$case eq "none" ? {} : $case}] {
  lassign [split $pair =] port value
  set_case_analysis $value [get_ports $port]
}
lassign $derate early late
set_timing_derate -early -cell_delay $early
set_timing_derate -late -cell_delay $late
set_timing_derate -early -net_delay $early
set_timing_derate -late -net_delay $late
foreach master {fakeram_256x64 fakeram7_256x32} {
  set sram [get_lib_cells -quiet */$master]
  if {[llength $sram]} {
    set_timing_derate -early -cell_delay [lindex $sram_derate 0] $sram
    set_timing_derate -late -cell_delay [lindex $sram_derate 1] $sram
  }
}

if {$side eq "flat"} {
  foreach corner $corners {
    sta::with_output_to_variable report [list report_parasitic_annotation -name $corner]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count] || $count > [llength [all_outputs]]} {
      fail "cannot run, parasitics at $corner leave drivers bare: [string trim $report]"
    }
  }
}

# ARCS
# Each value is read from the slack of the worst path. With the ports at 0 against the
# ideal clock, setup time is the period less the setup slack and hold time the negated
# hold slack. The arrival at an output is the period less the setup slack, or the hold
# slack itself.
proc arrival {end delay} {
  set slack [get_property $end slack]
  return [format %.2f [expr {$delay eq "max" ? $::period - $slack : $slack}]]
}

proc worst_path {corner delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

set out [open $table w]
set count 0
foreach corner $corners {
  set inputs [get_ports -quiet $data_inputs]
  foreach port $inputs {
    set name [get_full_name $port]
    set setup [worst_path $corner max -from $port -to [get_clocks core]]
    if {$setup ne ""} {
      puts $out "$corner\tsetup\t$name\t[format %.2f [expr {$period - [get_property $setup slack]}]]"
      incr count
    }
    set hold [worst_path $corner min -from $port -to [get_clocks core]]
    if {$hold ne ""} {
      puts $out "$corner\thold\t$name\t[format %.2f [expr {-[get_property $hold slack]}]]"
      incr count
    }
    foreach delay {max min} {
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -from $port -to [all_outputs] \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set output [get_full_name [get_property $end endpoint]]
        puts $out "$corner\tport_to_port_$delay\t$name>$output\t[arrival $end $delay]"
        incr count
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach delay {max min} {
      set end [worst_path $corner $delay -from [get_clocks core] -to $port]
      if {$end ne ""} {
        puts $out "$corner\tclock_to_output_$delay\t$name\t[arrival $end $delay]"
        incr count
      }
    }
  }
}
close $out
puts "view_compare $side: $count values in $table"
