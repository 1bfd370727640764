source [file join [file dirname [info script]] backend_setup.tcl]

# HOLD REPAIR PASSES
# Three sessions follow the global route and its setup repair: the shift mode at both corners,
# then the functional mode at FF, then at SS. Shift mode has the one clock, so its corners can
# share a session. Functional hold at FF is read in a session of FF alone, where the divided
# clocks' latency is FF's own. The SS session reads setup and hold together, takes back the
# hold cells that cost too much setup and writes the stage's database and parasitics.
# pass: input, output, corners, mode
set hold_passes {
    shift {6_grt_setup 6_grt_shift {SS FF} shift}
    ff    {6_grt_shift 6_grt_ff    FF      func}
    ss    {6_grt_ff    6_grt       SS      func}
}
set hold_pass [env_or HOLD_PASS ""]
if {![dict exists $hold_passes $hold_pass]} {
    error "HOLD_PASS must be one of [dict keys $hold_passes], not '$hold_pass'"
}
lassign [dict get $hold_passes $hold_pass] input output corners mode

read_stage $input $corners
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? [env_or SHIFT_SDC constraints/mcp_shift.sdc] : $func_sdc}]
set_parasitics_estimate
set_repair_dont_use
unset_dont_use $hold_cells

# GLOBAL ROUTES
# A new session has no global routes until it reads them back from the last session's file:
# without them, estimate_parasitics -global_routing read clk_d2's setup slack at SS as 8.4 ps
# against 34.4 ps from the stage's own SPEF. Each round finishes the routes of the last round's
# cells first.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
::grt::read_segments $build/$input.segments
global_route -start_incremental
proc routed_estimate {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# REPAIR
# A session without SS spends the setup slack that the file holds. The FF gains serve the
# shift session, whose misses lie at FF.
routed_estimate
report_hold_by_clock ${output}_before
set gains [dict get $hold_cell_gains [expr {"FF" in $corners ? "FF" : "SS"}]]
set prefix hold_delay_$hold_pass
set setup_file $build/6_grt_setup.txt
if {$corners eq "SS"} {
    repair_hold routed_estimate $hold_margin $hold_port_extra $hold_setup_reserve $hold_rounds $prefix $gains \
        $hold_cell_costs
    trim_hold_cells routed_estimate $hold_trim_floor $hold_trim_passes
} else {
    repair_hold routed_estimate $hold_margin $hold_port_extra $hold_setup_reserve $hold_rounds $prefix $gains \
        $hold_cell_costs $setup_file
}
detailed_placement
check_placement -verbose

# REPORTS AND DATABASE
restore_gate_enables
global_route -end_incremental -verbose -congestion_report_file $build/reports/${output}_congestion.rpt
::grt::write_segments $build/$output.segments
free_tied_gate_enables
if {$output eq "6_grt"} {
    estimate_parasitics -global_routing -spef_file $build/6_grt.spef
    if {![file exists $build/6_grt.spef]} {
        error "global-route parasitics were not written to $build/6_grt.spef"
    }
} else {
    estimate_parasitics -global_routing
}
report_hold_by_clock $output
if {$mode eq "func"} {
    report_stage_timing $output
}
if {$output eq "6_grt"} {
    report_clock_insertion 6_grt SS
    report_design_area
}
restore_gate_enables
save_stage $output
