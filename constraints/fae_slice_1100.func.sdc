# Functional mode of the slice at the 1,100 MHz grade. It differs from release 1.3's
# only in the clock period and the port split.
# CLOCK
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is off in functional mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written with without_driving_cells set to 1, because a view
# would count the clock port's driver into every one of its arcs.
if {![info exists ::without_driving_cells] || !$::without_driving_cells} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The outputs drive the top's wires to the spine, up to 60 um and a buffer, about 15 fF.
# At the 5 fF of the engine's own ports, repair sized the port buffers down to BUFx2, whose
# slew on those wires reached 470 ps at SS after the top's routing.
set_load 15 [all_outputs]

# PORTS
# The 1,100 MHz grade splits the slice boundary at 360 ps outside in both
# directions (Design plan, Faster speed grade after release 1.4), counted from the
# mean clock arrival at the slice's registers, which leaves the slice 519 ps
# inside and the top's register, buffer and wire about 225 ps. The reset comes
# from the top's reset stages and is timed as data.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 360 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 360 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10% either way.
foreach master {fakeram_256x64 fakeram7_256x32} {
    set sram [get_lib_cells -quiet */$master]
    if {[llength $sram]} {
        set_timing_derate -early -cell_delay 0.90 $sram
        set_timing_derate -late -cell_delay 1.10 $sram
    }
}
