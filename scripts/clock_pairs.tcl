source [file join [file dirname [info script]] .. flow mcp setup.tcl]
set_thread_count 1

set database $::env(DB)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set report $::env(REPORT)
set spef [env_or SPEF ""]
set propagated [env_or PROPAGATED 1]

read_liberties $corner
read_db $database

# PARASITICS
# The SDC takes its port budgets from the clock arrivals at the registers, so the parasitics
# are in place before it is read, and read again after it because its loads change them.
proc load_parasitics {} {
    global spef parasitics platform report
    if {$spef ne ""} {
        # signoff writes '|' as the divider when names hold a slash, and the reader must use it
        # too, or those names are taken for hierarchy.
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        set parasitics "spef $spef"
    } elseif {[routed]} {
        # Extraction fills the database and not the timer, so the timer reads it back as SPEF
        if {![file exists $report.spef]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $report.spef
        }
        read_spef $report.spef
        set parasitics extracted
    } else {
        set_parasitics_estimate
        estimate_parasitics -placement
        set parasitics placement
    }
}

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

load_parasitics
set ::clock_tree_built $propagated

# OpenSTA passes no edge through a clock gate whose enable is tied high, which would leave the
# free branches of the scripted distribution without a clock. The enables are freed first.
free_tied_gate_enables
read_sdc $sdc
load_parasitics

# CLOCK PAIRS
set channel [open $report.partial w]
puts $channel "session $mode $corner"
puts $channel "database $database"
puts $channel "parasitics $parasitics"
puts $channel "propagated $propagated"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts $channel "clocks $clocks"
foreach launch $clocks {
    foreach capture $clocks {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1]
            if {[llength $worst] == 0} {
                puts $channel "pair $check $launch $capture none"
                continue
            }

            # A search frees the paths of the one before, so the worst path is read first
            set path [lindex $worst 0]
            set worst_slack [format "%.2f" [get_property $path slack]]
            set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                              -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            puts $channel [format "pair %s %s %s %s %.2f %d %s" $check $launch $capture $worst_slack $total $failing $ends]
        }
    }
}
puts $channel "units [sta::unit_scale time]"
puts $channel "end"
close $channel
file rename -force $report.partial $report
