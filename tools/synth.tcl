set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so the cells come ahead of the SRAMs, whose
# views are in ns and pF.
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef $env(SYNTH_LEFS)

# CELLS
# Scan insertion swaps every flop for SDFH or SDFL, so flops without such a twin
# (the Q-output DFFHQx4 and DFFLQx4) and latches are barred. Scan flops and clock
# gates are placed later or by hand, and the smallest sizes are barred as in the
# layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx*_* DLLx*_* SDF*_* ICG*_*}

# REGISTERS
# Registers stay one to one with the RTL, in their own polarity, so that the
# equivalence check and the sign-off register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the clock's arrival at the registers, so the clocks
# are taken as ideal. A tree estimate would credit every input with its depth.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Synthesis aims at a late derate above the layout's, which leaves room for
# placement and the clock tree.
set_timing_derate -late -cell_delay $env(SYNTH_LATE_DERATE)

# The clock gates are instantiated in their wrapper and barred from inference,
# so each one is held, also where its enable is constant. Registers carry a tag
# such as $_DFF_P_ and no cell name yet, so they are passed over.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {\$_\w+_$} [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# CELL COUNTS
array set count {total 0 flops 0 clock_gates 0 buffers 0 logic 0 macros 0 slvt 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        incr count(macros)
        continue
    }
    incr count(total)
    if {[string match *_ASAP7_75t_SL $master]} {
        incr count(slvt)
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr count(flops)
    } elseif {[string match ICG* $master]} {
        incr count(clock_gates)
    } elseif {[regexp {^(BUF|HB)} $master]} {
        incr count(buffers)
    } else {
        incr count(logic)
    }
}
set slvt_share [expr {$count(total) ? double($count(slvt)) / $count(total) : 0.0}]
set report [open $out/counts.txt w]
foreach key {total logic buffers flops clock_gates macros slvt} {
    puts $report "$key $count($key)"
}
puts $report [format "slvt_share %.3f" $slvt_share]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report

# SLVT is capped at a share of the cells at each level.
if {$slvt_share > $env(SYNTH_SLVT_MAX)} {
    error [format "SLVT is %.1f%% of %d cells, over the %.0f%% allowed" \
        [expr {100 * $slvt_share}] $count(total) [expr {100 * $env(SYNTH_SLVT_MAX)}]]
}

write_netlist $out/synth.v
