source [file join [file dirname [info script]] backend_setup.tcl]

# GLOBAL ROUTING AND THE REPAIRS ON ITS ROUTES
# This stage ends at 6_grt.odb, so that detailed routing (route.tcl) can start again from it.

read_stage 5_cts {SS FF}
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitics_estimate
set_repair_dont_use
unset_dont_use $hold_cells

# GLOBAL ROUTING
# A run that leaves overflow is saved for inspection and stops here, since detailed routing
# cannot mend what global routing could not fit.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
                -congestion_report_file $build/reports/6_grt_congestion.rpt} message]} {
    save_stage 6_grt_overflow
    error "global routing left overflow, see $build/reports/6_grt_congestion.rpt: $message"
}

# REPAIR ON GLOBAL ROUTES
# Gate enables are freed for timing only, and tied again before the routes are finished, so
# the tie nets keep their pins.
free_tied_gate_enables
estimate_parasitics -global_routing
report_stage_timing 6_grt_before_repair
global_route -start_incremental

# SLEW AND CAPACITANCE ON GLOBAL ROUTES
# The scan enable's buffer tree was built on placement estimates, and on its routed wires the
# clock gates' SE pins in the counter bank broke the 320 ps slew limit at SS by up to 37 ps.
# Its case is lifted while repair_design rebuilds it, with a margin for the routed detours.
# The repair also caps every net's fanout. In run sign_718bda0 the nets of more than 48 loads
# came out of the detailed route with up to 2.14 times the slew that the global routes gave
# them (FF on signoff's parasitics against SS on the global routes), and the scan enable's
# BUFx24 nets of 60 to 100 SE pins broke the 320 ps limit at FF by up to 24 ps, with 20% of
# margin here. Their pins are close together and load the net more than its wire, and the
# router joins them in longer series runs than the global route's Steiner trees: the driver
# saw 1.21 kohm of resistance against 0.69. The nets of up to 32 loads stayed within 1.08
# times their global-route slew (runs/sign_718bda0.rst). The placement stage caps fanout
# already; the cap here holds it for any net that the stages since have joined, and so does the
# length limit (flow/mcp/setup.tcl).
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -skip_last_gasp
detailed_placement
restore_gate_enables
global_route -end_incremental -verbose -congestion_report_file $build/reports/6_grt_repair_congestion.rpt
check_placement -verbose

# SETUP BEFORE HOLD
# Hold is repaired in sessions of their own (flow/mcp/hold.tcl), which read the SS setup slack
# that this session leaves and write the stage's parasitics. The global router keeps its routes
# in memory, and a new session starts without them, so they go to a file that the next session
# reads back.
free_tied_gate_enables
estimate_parasitics -global_routing
report_stage_timing 6_grt_setup
write_setup_slacks $build/6_grt_setup.txt
::grt::write_segments $build/6_grt_setup.segments
restore_gate_enables
save_stage 6_grt_setup
