source [file join [file dirname [info script]] backend_setup.tcl]

# MODES
# The ECO mends hold in each mode in a session of its own. This script's session takes the
# functional mode on the skew stage's database and saves 6_eco_func; it then starts a session
# of flow/mcp/eco_shift.tcl, which takes scan shift mode on that database and saves 6_eco.
# Shift mode needs its own pass because its port budgets count from the mean arrival over all
# three trees: the skew stage delays the clocks of the early branches, among them those of
# the chains' first flops, whose scan inputs come from the scan_in ports. On the route of
# clean_4225436 one such endpoint then missed hold in shift mode by 9.5 ps at SS (run
# skew_flavours).
if {![info exists eco_mode]} {
    set eco_mode func
}
set shift_sdc [env_or SHIFT_SDC constraints/mcp_shift.sdc]
set eco_input [dict get {func 6_skew shift 6_eco_func} $eco_mode]
set eco_output [dict get {func 6_eco_func shift 6_eco} $eco_mode]
set eco_reports [dict get {func 6_eco shift 6_eco_shift} $eco_mode]
set eco_sdc [expr {$eco_mode eq "func" ? $func_sdc : $shift_sdc}]

# ROUTED TIMING
# The route stage's extraction uses the rule file and corner setting that signoff uses, so
# the ECO reads its SPEF rather than extracting again (extraction drops the router's patches).
# The skew stage before it changed flavours only, and no wire.
read_stage $eco_input {SS FF}
set block [ord::get_db_block]
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $eco_sdc
set_parasitics_estimate
read_spef -corner SS $build/6_route.spef
read_spef -corner FF $build/6_route.spef
report_stage_timing ${eco_reports}_before
report_hold_by_clock ${eco_reports}_before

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

# In shift mode a cell is mended only where its output reaches scan inputs alone, directly or
# through buffers and delay cells that do the same, so that no functional path gets slower.
proc scan_only_cell {inst} {
    set name [$inst getName]
    if {[info exists ::scan_only($name)]} {
        return $::scan_only($name)
    }
    set ::scan_only($name) 0
    set net [[$inst getFirstOutput] getNet]
    set loads [net_input_loads $net]
    set only [expr {[llength $loads] > 0}]
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
            continue
        }
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]] || ![scan_only_cell $load]} {
            set only 0
            break
        }
    }
    set ::scan_only($name) $only
    return $only
}

proc eco_may_change {inst} {
    global eco_mode
    return [expr {$eco_mode eq "func" || [scan_only_cell $inst]}]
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
        if {$slower eq "" || ![eco_may_change $inst]} {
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
report_stage_timing $eco_reports
report_hold_by_clock $eco_reports
restore_gate_enables
save_stage $eco_output

if {$eco_mode eq "func"} {
    exec [info nameofexecutable] -no_init -no_splash -exit [file join [file dirname [info script]] eco_shift.tcl] \
        >@ stdout 2>@ stderr
}
