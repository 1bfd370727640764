# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# Shift mode: the root mux passes scan_clk, and the divider gates are held open, so every
# flop of all three trees shifts on scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input and every functional clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: clk_1g is stopped, and scan_mode already blocks it at the root mux
set_case_analysis 0 [get_ports clk_1g]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n div_sync scan_in* otu_tap_* flexo_tap_* mgmt_in_data* mgmt_in_valid mgmt_out_ready}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
