source [file join [file dirname [info script]] backend_setup.tcl]

read_stage final {SS FF}
set block [ord::get_db_block]
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitics_estimate
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_repair_dont_use
unset_dont_use $hold_cells

# SIGN-OFF PARASITICS
set spef_folder [env_or ECO_SPEF build/signoff/mcp/parasitics]
foreach corner {SS FF} {
    if {![file exists $spef_folder/$corner.spef]} {
        error "no sign-off parasitics at $spef_folder/$corner.spef"
    }
    read_spef -corner $corner $spef_folder/$corner.spef
}
report_stage_timing 7_eco_before
report_hold_by_clock 7_eco_before

# REPAIR
# Cells are recorded before repair, so that only new and resized cells move in legalization
# and only the nets of cells that changed or moved are routed again.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
repair_timing -setup -skip_last_gasp

# Unchanged cells are locked while the hold cells go in, so that each legalization moves only
# new and resized cells. The hold rounds keep the sign-off parasitics of every net they did
# not make, and time the new nets without wires.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
repair_hold_by_delay {} $hold_margin $hold_setup_reserve $hold_delay_cell $hold_rounds \
    $hold_port_extra
detailed_placement

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
puts "cells added or resized: [llength $changed]"

# Nets of changed cells lose their wires, and the router takes them again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "nets unrouted for the ECO: $rerouted"
restore_gate_enables
global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt
detailed_route \
    -droute_end_iter $route_end_iteration -output_drc $build/reports/7_eco_drc.rpt -verbose 1
puts "detailed routing violations: [drt::detailed_route_num_drvs]"

# FILL AND LAYOUT
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 7_eco
write_def $build/7_eco.def
stream_gds $build/7_eco.def $build/7_eco.gds
