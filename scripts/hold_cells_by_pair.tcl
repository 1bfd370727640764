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
# A hold cell counts for the register or macro pin that its chain of hold cells ends at.
set block [ord::get_db_block]
set cells_at [dict create]
foreach inst [$block getInsts] {
    if {![string match hold_delay_* [$inst getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [net_input_loads $net]
        set next ""
        foreach load $loads {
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
            dict incr cells_at [string map {\\ ""} [iterm_full_name $load]]
        }
    }
}

# CLOCK PAIR OF EACH ENDPOINT
set pairs [dict create]
set unmatched 0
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
    dict unset cells_at $pin
}
set total 0
set lines [list [format "%-10s %-10s %8s" launch capture cells]]
foreach key [lsort [dict keys $pairs]] {
    lappend lines [format "%-10s %-10s %8d" {*}$key [dict get $pairs $key]]
    incr total [dict get $pairs $key]
}
set left 0
dict for {pin count} $cells_at {
    incr left $count
}
lappend lines [format "%-21s %8d" "by pair" $total] [format "%-21s %8d" "endpoint without path" $left]
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
