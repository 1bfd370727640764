source [file join [file dirname [info script]] backend_setup.tcl]

# PASSES
# The ECO mends hold in sessions of their own, one corner each for the functional mode, because
# with both corners in one mode the divided clocks take FF's early and SS's late source latency
# (runs/two_corner.rst), and then the scan shift mode at both corners.
#   list   functional at FF: the cells that could mend each endpoint under the margin
#   ss     functional at SS: mends SS, tries every listed cell's swap against setup at SS, and
#          mends setup where the skew stage took it
#   ff     functional at FF: mends FF with the swaps that kept setup at SS
#   shift  shift mode at SS and FF
# Shift mode needs its own pass because its port budgets count from the mean arrival over all
# three trees: the skew stage delays the clocks of the early branches, among them those of
# the chains' first flops, whose scan inputs come from the scan_in ports. On the route of
# clean_4225436 one such endpoint then missed hold in shift mode by 9.5 ps at SS (run
# skew_flavours).
set eco_pass [env_or ECO_PASS ""]
set eco_passes {
    list  {6_skew    ""          FF      func  6_eco_list}
    ss    {6_skew    6_eco_ss    SS      func  6_eco_ss}
    ff    {6_eco_ss  6_eco_func  FF      func  6_eco}
    shift {6_eco_func 6_eco      {SS FF} shift 6_eco_shift}
}
if {![dict exists $eco_passes $eco_pass]} {
    error "ECO_PASS must be one of [dict keys $eco_passes], not '$eco_pass'"
}
lassign [dict get $eco_passes $eco_pass] eco_input eco_output eco_corners eco_mode eco_reports
set eco_sdc [expr {$eco_mode eq "func" ? $func_sdc : [env_or SHIFT_SDC constraints/mcp_shift.sdc]}]
set candidates_file $build/6_eco_candidates.txt
set allowed_file $build/6_eco_allowed.txt

# ROUTED TIMING
# The route stage's extraction uses the rule file and corner setting that signoff uses, so
# the ECO reads its SPEF rather than extracting again (extraction drops the router's patches).
# The skew stage before it changed flavours only, and no wire.
read_stage $eco_input $eco_corners
set block [ord::get_db_block]
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $eco_sdc
set_parasitics_estimate
if {[llength $eco_corners] == 1} {
    read_spef $build/6_route.spef
} else {
    foreach corner $eco_corners {
        read_spef -corner $corner $build/6_route.spef
    }
}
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

# LIST PASS
# The cells of the worst hold path of each endpoint under the margin at FF, where a swap may go
if {$eco_pass eq "list"} {
    set candidates [dict create]
    set slacks [hold_endpoints $eco_hold_margin]
    puts "hold endpoints under $eco_hold_margin ps at FF: [dict size $slacks]"
    dict for {name slack} $slacks {
        foreach entry [hold_path_cells [get_pins $name]] {
            set inst [lindex $entry 0]
            if {[slower_master $inst] ne "" && [eco_may_change $inst]} {
                dict set candidates [$inst getName] 1
            }
        }
    }
    set channel [open $candidates_file w]
    puts $channel [join [dict keys $candidates] \n]
    close $channel
    puts "swap candidates: [dict size $candidates]"
    exit
}

# SETUP AT SS OF EACH LISTED SWAP
# The FF pass cannot read setup at SS, so each listed cell is swapped here alone and kept on the
# allowed list if the setup slack through it stays above the reserve.
if {$eco_pass eq "ss"} {
    set channel [open $candidates_file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set allowed {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "listed cell $name is not in the database"
        }
        set output [get_pins [iterm_full_name [$inst getFirstOutput]]]
        set master [[$inst getMaster] getName]
        replace_cell [get_cells $name] [lindex [get_lib_cells */[slower_master $inst]] 0]
        if {[pin_slack $output slack_max] >= $hold_setup_reserve} {
            lappend allowed $name
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    set channel [open $allowed_file w]
    puts $channel [join $allowed \n]
    close $channel
    puts "swaps that keep setup at SS: [llength $allowed] of [llength $names]"
}
if {$eco_pass eq "ff"} {
    set channel [open $allowed_file]
    set allowed [dict create]
    foreach name [split [string trim [read $channel]] \n] {
        dict set allowed $name 1
    }
    close $channel
}

# SWAPS
# At SS and in shift mode the setup slack through the cell is read in the session. At FF a
# swap must be on the list that the SS pass allowed.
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
        set setup [expr {$eco_pass eq "ff" ? ([dict exists $allowed [$inst getName]] ? 1e6 : -1e6) \
                             : [pin_slack $output slack_max]}]
        if {$setup < $hold_setup_reserve || [pin_slack $endpoint slack_min] <= $hold} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            continue
        }
        incr swaps
        puts [format "swap %s %s -> %s: hold at %s %.1f -> %.1f ps" \
            [$inst getName] $master $slower $name $hold [pin_slack $endpoint slack_min]]
    }
}
puts "cells swapped to the slower flavour: $swaps"

# SETUP REPAIR BY THRESHOLD VOLTAGE
# The skew stage slows early clock branches, and a path launched under one can lose its setup
# slack. In the layout of commit 63579dd the trunk leg above the byte order's lost-word flags went
# to RVT, and their path into the emitters missed setup by 6 ps at SS. Such a path is mended at SS
# by swapping cells of its data path from LVT to the SLVT flavour of the same cell, which keeps
# the footprint and the wires. A swap stands only while the hold slack through the cell at SS
# keeps a reserve for the FF corner, which this session does not read.
set eco_setup_margin 10              ;# ps of setup slack at SS
set eco_setup_hold_reserve 25        ;# ps of hold slack at SS that a setup swap must leave

proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_SL" faster]} {
        return ""
    }
    if {[get_lib_cells -quiet */$faster] eq ""} {
        return ""
    }
    return $faster
}

# Cells of an endpoint's worst setup path, the slowest first
proc setup_path_cells {endpoint} {
    set cells {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    set previous 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
                lappend cells [list [expr {$arrival - $previous}] [$iterm getInst] $pin]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 0 $cells]
}

if {$eco_pass eq "ss"} {
    set setup_swaps 0
    # Path objects do not outlive a swap, so the endpoints are kept by name
    set late {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin] {
        lappend late [get_full_name [get_property $path endpoint]]
    }
    puts "setup endpoints under $eco_setup_margin ps at SS: [llength $late]"
    foreach name $late {
        set endpoint [get_pins $name]
        foreach entry [setup_path_cells $endpoint] {
            if {[pin_slack $endpoint slack_max] >= $eco_setup_margin} {
                break
            }
            lassign $entry delay inst output
            set faster [faster_master $inst]
            if {$faster eq "" || [pin_slack $output slack_min] < $eco_setup_hold_reserve} {
                continue
            }
            set master [[$inst getMaster] getName]
            set setup [pin_slack $endpoint slack_max]
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
            if {[pin_slack $output slack_min] < $eco_setup_hold_reserve ||
                [pin_slack $endpoint slack_max] <= $setup} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr setup_swaps
            puts [format "swap %s %s -> %s: setup at %s %.1f -> %.1f ps" [$inst getName] $master $faster \
                $name $setup [pin_slack $endpoint slack_max]]
        }
    }
    puts "cells swapped to the faster flavour: $setup_swaps"
    puts "setup endpoints still under 0 ps at SS: [llength [find_timing_paths -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
}

set left [hold_endpoints 0]
puts "hold endpoints still under 0 ps: [dict size $left]"
report_stage_timing $eco_reports
report_hold_by_clock $eco_reports
restore_gate_enables
save_stage $eco_output

