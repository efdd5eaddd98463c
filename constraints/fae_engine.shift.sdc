# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# MODE
# The scan chains shift in this mode, so every scan mux passes the chain.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds both reset synchronizers bypassed, so the resets reach their
# registers as data.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
# Timing views are written with without_driving_cells set to 1, because a view
# would count the clock port's driver into every one of its arcs.
if {![info exists ::without_driving_cells] || !$::without_driving_cells} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port has 30% of the shift period outside the block, counted from the
# mean clock arrival at the registers of its clock. The resets are timed as
# data here, because test mode bypasses their synchronizers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# CLK_FAB PORTS
set fab_in [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready rst_fab_n scan_in[63]}]
set fab_out [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[63]}]
set_input_delay {*}$fab -max 3000 $fab_in
set_input_delay {*}$fab -min 0 $fab_in
set_output_delay {*}$fab -max 3000 $fab_out
set_output_delay {*}$fab -min 0 $fab_out

# CLK_CORE PORTS
set fab_names [lmap port [concat $fab_in $fab_out] {get_full_name $port}]
set core_in {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $fab_names} {
        lappend core_in $port
    }
}
set core_out {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $fab_names} {
        lappend core_out $port
    }
}
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# SCAN CONTROL
# The enable and the test mode reach registers of both clocks, so they carry a
# delay against clk_fab too.
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$fab -max 3000 $scan_control -add_delay
set_input_delay {*}$fab -min 0 $scan_control -add_delay

# CROSSINGS
# clk_core and clk_fab are asynchronous. A command crosses to clk_core, and its
# response back, as registers held steady beside a request and an acknowledge
# that pass two-flop synchronizers. Every path from clk_fab to clk_core carries
# one of these, so it is bounded to one clk_core period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Every path from clk_core to clk_fab carries the acknowledge or the held
# response, and has the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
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
