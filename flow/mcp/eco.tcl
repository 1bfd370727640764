source [file join [file dirname [info script]] backend_setup.tcl]

# ROUTED TIMING
# The route stage's extraction uses the rule file and corner setting that signoff uses, so
# the ECO reads its SPEF rather than extracting again (extraction drops the router's patches).
# The skew stage before it changed flavours only, and no wire.
read_stage 6_skew {SS FF}
set block [ord::get_db_block]
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitics_estimate
read_spef -corner SS $build/6_route.spef
read_spef -corner FF $build/6_route.spef
report_stage_timing 6_eco_before
report_hold_by_clock 6_eco_before

# HOLD REPAIR BY THRESHOLD VOLTAGE
# The last hold misses are mended by swapping cells of their data paths to the RVT flavour of
# the same cell, which has the same footprint and pins, so no wire changes. A hold cell would
# need a new route, and in the first trial the router stopped on a pin of an untouched scan
# flop without an access point (DRT-1231). A swap stands only while the setup slack through
# the cell keeps the flow's reserve.
set eco_hold_margin 4                ;# ps
set eco_flavour R

proc slower_master {inst} {
    global eco_flavour
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$eco_flavour" slower]} {
        return ""
    }
    if {[get_lib_cells -quiet */$slower] eq ""} {
        return ""
    }
    return $slower
}

proc pin_slack {pin kind} {
    return [finite_slack [get_property $pin $kind]]
}

# Cells of an endpoint's worst hold path, the endpoint's side first
proc hold_path_cells {endpoint} {
    set cells {}
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend cells [list $inst $pin]
        }
    }
    return $cells
}

set swaps 0
set slacks [hold_endpoints $eco_hold_margin]
puts "hold endpoints under $eco_hold_margin ps: [dict size $slacks]"
dict for {name slack} $slacks {
    set endpoint [get_pins $name]
    foreach entry [hold_path_cells $endpoint] {
        if {[pin_slack $endpoint slack_min] >= $eco_hold_margin} {
            break
        }
        lassign $entry inst output
        set slower [slower_master $inst]
        if {$slower eq ""} {
            continue
        }
        set master [[$inst getMaster] getName]
        set hold [pin_slack $endpoint slack_min]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$slower] 0]
        set setup [pin_slack $output slack_max]
        if {$setup < $hold_setup_reserve || [pin_slack $endpoint slack_min] <= $hold} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            continue
        }
        incr swaps
        puts [format "swap %s %s -> %s: hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
            [$inst getName] $master $slower $name $hold [pin_slack $endpoint slack_min] $setup]
    }
}
puts "cells swapped to the slower flavour: $swaps"
set left [hold_endpoints 0]
puts "hold endpoints still under 0 ps: [dict size $left]"
report_stage_timing 6_eco
report_hold_by_clock 6_eco
restore_gate_enables
save_stage 6_eco
