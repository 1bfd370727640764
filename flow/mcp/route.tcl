source [file join [file dirname [info script]] backend_setup.tcl]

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
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -skip_last_gasp

# Each hold round reads the parasitics of the routes as they stand, so the routes of the last
# round's cells are finished first.
proc routed_estimate {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
repair_hold_by_delay routed_estimate $hold_margin $hold_setup_reserve $hold_delay_cell $hold_rounds \
    $hold_port_extra
detailed_placement
restore_gate_enables
global_route -end_incremental -verbose -congestion_report_file $build/reports/6_grt_repair_congestion.rpt
check_placement -verbose

free_tied_gate_enables
estimate_parasitics -global_routing
report_stage_timing 6_grt
report_hold_by_clock 6_grt
report_clock_insertion 6_grt SS
restore_gate_enables
save_stage 6_grt

# DETAILED ROUTING
detailed_route \
    -droute_end_iter $route_end_iteration -save_guide_updates \
    -output_drc $build/reports/6_route_drc.rpt -verbose 1
puts "detailed routing violations: [drt::detailed_route_num_drvs]"

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is expected to pass. Should
# it find a net, the router gets another pass over the repaired nets.
set antenna_nets [check_antennas -report_file $build/reports/6_route_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -jumper_only
    detailed_route \
        -droute_end_iter $route_end_iteration -output_drc $build/reports/6_route_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $build/reports/6_route_antennas.rpt]
}
puts "antenna nets: $antenna_nets"
save_stage 6_route

# ROUTED TIMING
# The database is saved first, because extraction drops the router's patches. The kit has one
# rule set, so both corners read the same parasitics.
free_tied_gate_enables
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef -corner SS $build/6_route.spef
read_spef -corner FF $build/6_route.spef
report_stage_timing 6_route
report_hold_by_clock 6_route
report_clock_insertion 6_route SS
