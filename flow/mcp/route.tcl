source [file join [file dirname [info script]] backend_setup.tcl]

# DETAILED ROUTING
# From the globally routed database after the clock balance, whose guides the router reads. ROUTE_END_ITERATION, when
# set, bounds the router's iterations (it counts from 0); the stage's stamp holds its value.
read_stage 6_balance {SS FF}
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitics_estimate
set route_end_iteration [env_or ROUTE_END_ITERATION $route_end_iteration]
puts "router iterations: 0 to $route_end_iteration"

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
# rule set, so both corners read the same parasitics. The constraints are read again once the
# gate enables are free: read before, the gates tied high (191 with the scripted distribution)
# left clk_d2 without a path and 3,000 sinks without a clock in pass_3565eff.
free_tied_gate_enables
read_sdc $func_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef -corner SS $build/6_route.spef
read_spef -corner FF $build/6_route.spef
report_stage_timing 6_route
report_hold_by_clock 6_route
report_clock_insertion 6_route SS
