# CLOCKS
create_clock -name clk_1g -period 1000 [get_ports clk_1g]

set gate_d2 u_clock_root.u_gate_d2.u_cell
set gate_d4 u_clock_root.u_gate_d4.u_cell

# The divider gates pass one clk_1g high phase out of two or four, so the divided clocks rise with clk_1g
create_generated_clock -name clk_d2 -source [get_pins $gate_d2/CLK] -master_clock clk_1g -edges {1 2 5} [get_pins $gate_d2/GCLK]
create_generated_clock -name clk_d4 -source [get_pins $gate_d4/CLK] -master_clock clk_1g -edges {1 2 9} [get_pins $gate_d4/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks clk_1g]
set_clock_uncertainty -setup 50 [get_clocks clk_d2]
set_clock_uncertainty -setup 100 [get_clocks clk_d4]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 30 -from [get_clocks {clk_d2 clk_d4}] -to [get_clocks clk_1g]
set_clock_uncertainty -hold 8 -from [get_clocks {clk_d2 clk_d4}] -to [get_clocks clk_1g]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Functional mode: the root mux passes clk_1g and the divider gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_clk is stopped, and scan_mode already blocks it at the root mux
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# OTUCn and FlexO taps
set outside_1g [at_mean_arrival clk_1g]
set otu_tap [get_ports {otu_tap_data* otu_tap_valid* otu_tap_row* otu_tap_slice* otu_tap_mfm*}]
set flexo_tap [get_ports {flexo_tap_data* flexo_tap_valid* flexo_tap_frame* flexo_tap_mfm*}]
set_input_delay {*}$outside_1g -max 400 $otu_tap
set_input_delay {*}$outside_1g -min 30 $otu_tap
set_input_delay {*}$outside_1g -max 500 $flexo_tap
set_input_delay {*}$outside_1g -min 30 $flexo_tap

# Clock and control pins
set control [get_ports {rst_n div_sync}]
set_input_delay {*}$outside_1g -max 400 $control
set_input_delay {*}$outside_1g -min 30 $control

# Scan data pins carry nothing in functional mode. They are timed against clk_1g like the
# other south pins, so that no endpoint is left unconstrained.
set_input_delay {*}$outside_1g -max 400 [get_ports scan_in*]
set_input_delay {*}$outside_1g -min 30 [get_ports scan_in*]
set_output_delay {*}$outside_1g -max 500 [get_ports scan_out*]
set_output_delay {*}$outside_1g -min 0 [get_ports scan_out*]

# Management port, against the neighbour's divide-by-4 clock
set outside_d4 [at_mean_arrival clk_d4]
set mgmt_inputs [get_ports {mgmt_in_data* mgmt_in_valid mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_data* mgmt_out_valid mgmt_out_channel* mgmt_out_sof mgmt_out_eof mgmt_out_bytes* mgmt_out_status*}]
set_input_delay {*}$outside_d4 -max 1800 $mgmt_inputs
set_input_delay {*}$outside_d4 -min 0 $mgmt_inputs
set_output_delay {*}$outside_d4 -max 2000 $mgmt_outputs
set_output_delay {*}$outside_d4 -min 0 $mgmt_outputs
