create_clock -name clk_core -period 1000 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 300 -clock clk_core [get_ports din]
