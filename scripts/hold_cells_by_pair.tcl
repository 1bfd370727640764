source [file join [file dirname [info script]] .. flow mcp backend_setup.tcl]
set_thread_count [env_or THREADS 4]
read_liberties [env_or CORNER FF]
read_db $::env(DB)
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitics_estimate
estimate_parasitics -placement

# HOLD CELLS BEFORE EACH ENDPOINT
# A hold cell counts for the register or macro pin that its chain of hold cells ends at. Its
# name gives the repair pass that added it (hold_delay_PASS_N).
set block [ord::get_db_block]
set cells_at [dict create]
set area_at [dict create]
set by_pass [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold_delay_* $name]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set pass [expr {[regexp {^hold_delay_([a-z]+)_\d+$} $name -> pass] ? $pass : "earlier"}]
    dict incr by_pass $pass
    dict incr by_master [$master getName]
    set net [[$inst getFirstOutput] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach load [net_input_loads $net] {
            if {[string match hold_delay_* [[$load getInst] getName]]} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set net [[$next getFirstOutput] getNet]
    }
    foreach load [net_input_loads $net] {
        if {![string match hold_delay_* [[$load getInst] getName]]} {
            set pin [string map {\\ ""} [iterm_full_name $load]]
            dict incr cells_at $pin
            dict set area_at $pin [expr {([dict exists $area_at $pin] ? [dict get $area_at $pin] : 0) + $area}]
        }
    }
}

# CLOCK PAIR OF EACH ENDPOINT
set pairs [dict create]
set pair_area [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set pin [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    if {![dict exists $cells_at $pin]} {
        continue
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] > 0} {
        set launch "port"
    }
    set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
    dict incr pairs "$launch $capture" [dict get $cells_at $pin]
    dict set pair_area "$launch $capture" [expr {([dict exists $pair_area "$launch $capture"] ? \
        [dict get $pair_area "$launch $capture"] : 0) + [dict get $area_at $pin]}]
    dict unset cells_at $pin
}

# REPORT
set total 0
set total_area 0.0
set lines [list [format "%-10s %-10s %8s %10s" launch capture cells um2]]
foreach key [lsort [dict keys $pairs]] {
    lappend lines [format "%-10s %-10s %8d %10.1f" {*}$key [dict get $pairs $key] [dict get $pair_area $key]]
    incr total [dict get $pairs $key]
    set total_area [expr {$total_area + [dict get $pair_area $key]}]
}
set left 0
dict for {pin count} $cells_at {
    incr left $count
}
lappend lines [format "%-21s %8d %10.1f" "by pair" $total $total_area] [format "%-21s %8d" "endpoint without path" $left]
lappend lines "" [format "%-21s %8s" pass cells]
foreach pass [lsort [dict keys $by_pass]] {
    lappend lines [format "%-21s %8d" $pass [dict get $by_pass $pass]]
}
lappend lines "" [format "%-21s %8s" master cells]
foreach master [lsort [dict keys $by_master]] {
    lappend lines [format "%-21s %8d" $master [dict get $by_master $master]]
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
