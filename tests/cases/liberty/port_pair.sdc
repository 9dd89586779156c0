create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

set_load 5 [get_ports data_out]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock clk -max 150 [get_ports data_in]
set_input_delay -clock clk -min 20 [get_ports data_in]
set_output_delay -clock clk -max 150 [get_ports data_out]
set_output_delay -clock clk -min -20 [get_ports data_out]
