create_clock -name clk_core -period 10000 [get_ports clk_core]
set_case_analysis 1 [get_ports scan_en]
set_clock_uncertainty -setup 30 [get_clocks clk_cor]
set_false_path -from [get_cells no_such_instance]
