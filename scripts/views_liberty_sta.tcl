source [file join [file dirname [info script]] .. flow mcp setup.tcl]
set_thread_count [env_or THREADS 2]

set database $::env(DB)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report $::env(REPORT)
# Without the derates too, into NOMINAL_REPORT, when it is set
set nominal_report [env_or NOMINAL_REPORT ""]

read_liberties $corner
read_db $database
free_tied_gate_enables

# signoff writes '|' as the divider when names hold a slash, and the reader must use it too
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# The functional mode as the model writer reads it: clk_d2 and clk_d4 are left undefined, so
# clk_1g is followed through the divider gates to every register. Port budgets and driving
# cells are left out, so every figure is taken from the port itself with no slew on the
# inputs. The derates and the outputs' 10 fF load stay.
set copy [file rootname $report].sdc
set channel [open $::env(FUNC_SDC)]
set lines [split [read $channel] \n]
close $channel
foreach pattern {set_driving_cell set_input_delay set_output_delay at_mean_arrival create_generated_clock clk_d2 clk_d4} {
    set lines [lsearch -all -inline -not -regexp $lines $pattern]
}
set channel [open $copy w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $copy

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_1g scan_clk}} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# CLOCK TO OUTPUT
# Every output leaves from a flop on a rising edge at time zero, so the arrival at the port is
# its delay from the clk_1g edge.
proc report_outputs {channel outputs} {
    foreach port $outputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach transition {rise fall} {
            foreach delay {max min} {
                set arrival [get_property $pin arrival_${delay}_$transition]
                if {$arrival eq "" || abs($arrival) > 1e6} {
                    puts $channel "output $name $transition $delay none"
                } else {
                    puts $channel [format "output %s %s %s %.3f" $name $transition $delay $arrival]
                }
            }
        }
        puts $channel [format "load %s %.4f" $name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
        # The driver's whole load: the port's load, the wire and any pins on the port's own net
        set net [get_nets $name]
        puts $channel [format "net %s %.4f" $name [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
    }
}

# INSERTION DELAY
# From the clk_1g pin to every register clock pin of the three trees, falls taken from the
# falling edge at half a period.
proc report_insertion {channel} {
    set insertion [dict create]
    foreach pin [all_registers -clock_pins] {
        foreach transition {rise fall} {
            set offset [expr {$transition eq "rise" ? 0.0 : 500.0}]
            foreach delay {min max} {
                set arrival [get_property $pin arrival_${delay}_$transition]
                if {$arrival eq "" || abs($arrival) > 1e6} {
                    continue
                }
                set value [expr {$arrival - $offset}]
                set key "$transition $delay"
                if {![dict exists $insertion $key] ||
                    ($delay eq "min" ? $value < [dict get $insertion $key] : $value > [dict get $insertion $key])} {
                    dict set insertion $key $value
                }
            }
        }
    }
    dict for {key value} $insertion {
        puts $channel [format "insertion %s %.3f" $key $value]
    }
}

# PORT SETUP AND HOLD
# The figure at the pin is the data delay from the port, less the capture clock's delay from
# the clk_1g pin, plus the register's own setup or hold time, worst over every endpoint that
# the port reaches. Every endpoint has the same capture edge and uncertainty here, so the path
# of least slack has the largest figure. Each port and transition is a path group of its own,
# so one search gives every figure.
proc report_inputs {channel inputs} {
    set names [dict create]
    foreach port $inputs {
        dict set names [get_full_name $port] 1
    }
    set figures [dict create]
    foreach path [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path startpoint]]
        if {![dict exists $names $name]} {
            continue
        }
        set points [get_property $path points]
        set first [lindex $points 0]
        if {![regexp {^\S+ \S+ ([v^])(min|max) } [$first tag] -> edge delay]} {
            error "path from $name: unread tag [$first tag]"
        }
        set transition [expr {$edge eq "^" ? "rise" : "fall"}]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
        set clock [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        set figure [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
        dict set figures "$name $transition $check" [list $figure [get_full_name [get_property $path endpoint]]]
    }
    foreach port $inputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach check {setup hold} {
                if {[dict exists $figures "$name $transition $check"]} {
                    lassign [dict get $figures "$name $transition $check"] figure endpoint
                    puts $channel [format "input %s %s %s %.3f %s" $name $transition $check $figure $endpoint]
                } else {
                    puts $channel "input $name $transition $check none"
                }
            }
        }
        # Pins and wires on the port's own net, which bears the port's name
        set net [get_nets $name]
        puts $channel [format "capacitance %s %.4f" $name [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
    }
}

proc open_report {path derates} {
    global corner database spef
    set channel [open $path.partial w]
    puts $channel "session $corner"
    puts $channel "database $database"
    puts $channel "parasitics $spef"
    puts $channel "derates $derates"
    return $channel
}

proc close_report {channel path} {
    puts $channel [format "leakage %.6e" [lindex [sta::design_power [sta::cmd_scene]] 2]]
    puts $channel "units [sta::unit_scale time] [sta::unit_scale capacitance]"
    puts $channel "end"
    close $channel
    file rename -force $path.partial $path
}

# WITH THE DERATES
sta::find_timing
set channel [open_report $report on]
report_outputs $channel $outputs
report_insertion $channel
set_input_delay 0 -clock [get_clocks clk_1g] $inputs
foreach port $inputs {
    set name [get_full_name $port]
    group_path -name "rise_$name" -rise_from $port
    group_path -name "fall_$name" -fall_from $port
}
report_inputs $channel $inputs
close_report $channel $report

# WITHOUT THE DERATES
# The inputs' delays are taken away while the outputs are timed, so that only the registers'
# launches reach them.
if {$nominal_report ne ""} {
    unset_timing_derate
    unset_input_delay -clock [get_clocks clk_1g] $inputs
    set channel [open_report $nominal_report off]
    report_outputs $channel $outputs
    report_insertion $channel
    set_input_delay 0 -clock [get_clocks clk_1g] $inputs
    report_inputs $channel $inputs
    close_report $channel $nominal_report
}
