create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
# Far below any buffer's output slew, so that every clock pin is over.
set_max_transition 1 -clock_path [get_clocks clk]
