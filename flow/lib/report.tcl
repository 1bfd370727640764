# Setup slack of each clock (worst and total negative, ns) into the log and a report file,
# followed by the worst paths.
proc report_stage_timing {stage} {
    global build
    file mkdir $build/reports
    set file $build/reports/${stage}_timing.rpt
    set summary {}
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set worst ""
        foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
            set worst [get_property $path slack]
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
        if {$worst eq ""} {
            lappend summary [format "%-10s no paths" $clock]
        } else {
            lappend summary [format "%-10s WNS %9.3f ns  TNS %10.3f ns  failing endpoints %d" \
                $clock [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $failing]
        }
    }
    puts "SETUP AT [string toupper $stage]"
    puts [join $summary \n]

    set channel [open $file w]
    puts $channel "SETUP BY CLOCK\n[join $summary \n]\n"
    close $channel
    sta::redirect_file_append_begin $file
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
    sta::redirect_file_end
    puts "timing report: $file"
}

# The image writer runs Qt without a display.
proc save_layout_image {path} {
    set ::env(QT_QPA_PLATFORM) offscreen
    set die [[ord::get_db_block] getDieArea]
    save_image -resolution [expr {[microns [$die dy]] / 600.0}] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} $path
}
