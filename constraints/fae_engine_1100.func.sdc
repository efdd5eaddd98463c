# Functional mode of the engine at the 1,100 MHz grade. It differs from release 1.3's
# only in the clock_core period, the scan budget (30% of it) and the bounds of one
# clk_core period. The port delays outside are the requirements' own, unscaled.
# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# MODE
# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so both resets go through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Timing views are written with without_driving_cells set to 1, because a view
# would count the clock port's driver into every one of its arcs.
if {![info exists ::without_driving_cells] || !$::without_driving_cells} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every budget is the time outside the block, counted from the mean clock
# arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# UPDATE LANES AND EPOCH TICK
set lanes_in [get_ports {upd0_valid upd0_data upd1_valid upd1_data epoch_tick}]
set lanes_out [get_ports {upd0_ready upd1_ready}]
set_input_delay {*}$core -max 400 $lanes_in
set_input_delay {*}$core -min 0 $lanes_in
set_output_delay {*}$core -max 400 $lanes_out
set_output_delay {*}$core -min 0 $lanes_out

# PASS-THROUGH
set_input_delay {*}$core -max 450 [get_ports pass_in]
set_input_delay {*}$core -min 0 [get_ports pass_in]
set_output_delay {*}$core -max 450 [get_ports pass_out]
set_output_delay {*}$core -min 0 [get_ports pass_out]

# EXPORT STREAM
set export_out [get_ports {exp_valid exp_data}]
set_input_delay {*}$core -max 550 [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]
set_output_delay {*}$core -max 550 $export_out
set_output_delay {*}$core -min 0 $export_out

# AHB-LITE
set ahb_in [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_out [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab -max 1000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# SCAN
# Chains 0 to 62 shift on clk_core and chain 63 on clk_fab. The enable and the
# test mode reach registers of both clocks.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 63} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 272.7 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 272.7 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fab -max 750 [get_ports {scan_in[63]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$fab -max 750 [get_ports {scan_out[63]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[63]}]
set_input_delay {*}$core -max 272.7 $scan_control
set_input_delay {*}$core -min 0 $scan_control
set_input_delay {*}$fab -max 750 $scan_control -add_delay
set_input_delay {*}$fab -min 0 $scan_control -add_delay

# RESETS
# Each reset has an input delay of 0 on its own clock, so that the timer sees
# it as timed, and a bound in place of a budget. The delay counts from the
# clock's edge, not from the mean arrival at the registers, because the bound
# below runs from the pin and ignores clock latency: taken from the mean
# arrival, the reset's 909 ps would lose the tree's 580 ps before it starts.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]

# rst_core_n is asserted asynchronously and released through a two-flop
# synchronizer, so it has no budget at the port. In this mode it reaches only the
# synchronizer's clear pins, and its assertion is bounded to one clk_core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer resamples the release of rst_core_n, so removal is not checked.
# The engine testbench releases the pin at random offsets from the clock edge
# (core_reset_phase, min_resets) and checks the cycles that follow.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fab_n is asserted and released like rst_core_n, with its synchronizer on
# clk_fab, and its assertion is bounded to one clk_fab period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fab_n]
# The synchronizer resamples the release of rst_fab_n, so removal is not checked.
# The testbench releases it at random offsets too (fab_reset_phase, min_resets).
set_false_path -hold -from [get_ports rst_fab_n]

# CROSSINGS
# clk_core and clk_fab are asynchronous. A command crosses to clk_core, and its
# response back, as registers held steady beside a request and an acknowledge
# that pass two-flop synchronizers. Every path from clk_fab to clk_core carries
# one of these, so it is bounded to one clk_core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Every path from clk_core to clk_fab carries the acknowledge or the held
# response, and has the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The two clocks have no phase relation, so hold is not checked from clk_fab to clk_core.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# For the same reason hold is not checked from clk_core to clk_fab.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs and register files have a typical view only, so their own delays
# get 10% either way. Only masters whose views are read are derated, so the file
# serves with the slices as hard macros and with the slices read flat.
foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set sram [get_lib_cells -quiet */$master]
    if {[llength $sram]} {
        set_timing_derate -early -cell_delay 0.90 $sram
        set_timing_derate -late -cell_delay 1.10 $sram
    }
}
