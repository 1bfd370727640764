source [file join [file dirname [info script]] backend_setup.tcl]

# GLOBAL ROUTING AND THE REPAIRS ON ITS ROUTES
# This stage ends at 6_grt.odb, so that detailed routing (route.tcl) can start again from it.

# HOLD CELLS THAT COST TOO MUCH SETUP
# Hold repair plans with one cell's median setup cost, and at macro data pins a cell costs more:
# after global routing of the clock tree database of 1eba415, one HB4 cell of 137.6 ps at SS in
# front of a deskew RAM's read enable took clk_d2 from -8 to -64 ps on 26 endpoints. Each pass
# reads the setup slack of every endpoint below the floor, and where the endpoint is driven by
# a hold cell, swaps that cell for the next smaller one, or takes it out once it is the
# smallest. Hold at those endpoints is then left to the reports.
set hold_trim_floor 0                ;# ps of setup slack
set hold_trim_passes 6
proc trim_hold_cells {estimate floor passes} {
    global hold_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set smaller [lreverse [lsort $hold_cells]]   ;# HB4 first, HB1 last
    for {set pass 1} {$pass <= $passes} {incr pass} {
        {*}$estimate
        set swapped 0
        set removed 0
        set endpoints 0
        foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $floor] {
            set pin [get_property $path endpoint]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            incr endpoints
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {![string match hold_delay_* [$cell getName]]} {
                continue
            }
            set index [lsearch -exact $smaller [[$cell getMaster] getName]]
            if {$index < 0} {
                continue
            }
            if {$index < [llength $smaller] - 1} {
                $cell swapMaster [$db findMaster [lindex $smaller [expr {$index + 1}]]]
                incr swapped
            } else {
                set input [[lindex [signal_inputs $cell] 0] getNet]
                foreach load [net_input_loads $net] {
                    $load disconnect
                    $load connect $input
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                incr removed
            }
        }
        puts "hold trim pass $pass: $endpoints endpoints under $floor ps of setup,\
              $swapped hold cells made smaller, $removed taken out"
        if {$swapped + $removed == 0} {
            return
        }
    }
    {*}$estimate
}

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
trim_hold_cells routed_estimate $hold_trim_floor $hold_trim_passes
detailed_placement
restore_gate_enables
global_route -end_incremental -verbose -congestion_report_file $build/reports/6_grt_repair_congestion.rpt
check_placement -verbose

free_tied_gate_enables
estimate_parasitics -global_routing -spef_file $build/6_grt.spef
# With a scene a corner the estimate is written to a file a scene. Both corners take the same
# layer RC, so the SS file serves the balance.
if {[file exists $build/6_grt_SS.spef]} {
    file rename -force $build/6_grt_SS.spef $build/6_grt.spef
    file delete $build/6_grt_FF.spef
}
if {![file exists $build/6_grt.spef]} {
    error "global-route parasitics were not written to $build/6_grt.spef"
}
report_stage_timing 6_grt
report_hold_by_clock 6_grt
report_clock_insertion 6_grt SS
restore_gate_enables
save_stage 6_grt
