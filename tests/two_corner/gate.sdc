create_clock -name clk_1g -period 1000 [get_ports clk_pin]
create_generated_clock -name clk_d2 -source [get_pins u_gate_driven/CLK] -master_clock clk_1g -edges {1 2 5} [get_pins u_gate_driven/GCLK]
create_generated_clock -name clk_d4 -source [get_pins u_gate_float/CLK] -master_clock clk_1g -edges {1 2 9} [get_pins u_gate_float/GCLK]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
set_input_delay -clock clk_1g 200 [get_ports d]
set_output_delay -clock clk_1g 0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
