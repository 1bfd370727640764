source [file join [file dirname [info script]] .. flow mcp setup.tcl]
set_thread_count [env_or THREADS 2]

set database $::env(DB)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report $::env(REPORT)

read_liberties $corner
read_db $database
free_tied_gate_enables

# signoff writes '|' as the divider when names hold a slash, and the reader must use it too
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# The functional mode as the block was closed, with its generated clocks. Port budgets and
# driving cells are left out: every figure here is taken from the port itself, with no
# slew on the inputs, as a timing model gives it.
set copy [file rootname $report].sdc
set channel [open $::env(FUNC_SDC)]
set lines [split [read $channel] \n]
close $channel
foreach pattern {set_driving_cell set_input_delay set_output_delay at_mean_arrival} {
    set lines [lsearch -all -inline -not -regexp $lines $pattern]
}
set channel [open $copy w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $copy

set clock_ports [get_ports {clk_1g scan_clk}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_1g scan_clk}} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock [get_clocks clk_1g] $inputs

# Each input takes a search of its own, about a third of a second, so a quick run can name some
set judged [env_or PORTS ""]
if {$judged ne ""} {
    set inputs [get_ports $judged]
}

set channel [open $report.partial w]
puts $channel "session $corner"
puts $channel "database $database"
puts $channel "parasitics $spef"

# PORT SETUP AND HOLD
# The figure at the pin is the data delay from the port, less the capture clock's delay
# from the clk_1g pin, plus the register's own setup or hold time. It is the worst over every
# endpoint that the port reaches. Within one capture clock the edge and the uncertainty are
# the same for every endpoint, so the path of least slack has the largest figure, and one path
# a capture clock is enough.
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set count 0
            foreach path [find_timing_paths -${transition}_from $port -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1] {
                # The path's arrival holds the launch edge, which is not zero when the capture
                # clock is divided, so the delay is taken between its first and last points.
                set points [get_property $path points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set clock [sta::time_sta_ui [$path target_clk_delay]]
                set margin [sta::time_sta_ui [$path margin]]
                set figure [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                if {$worst eq "" || $figure > $worst} {
                    set worst $figure
                }
                incr count
            }
            if {$worst eq ""} {
                puts $channel "input $name $transition $check none"
            } else {
                puts $channel [format "input %s %s %s %.3f %d" $name $transition $check $worst $count]
                flush $channel
            }
        }
    }
    # Pins and wires on the port's own net, which bears the port's name
    set net [get_nets $name]
    puts $channel [format "capacitance %s %.4f" $name [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
}

# CLOCK TO OUTPUT
# Every output leaves from a flop on a rising edge at time zero, so the arrival at the port is
# its delay from the clk_1g edge. The outputs keep the block's 10 fF load.
foreach port [all_outputs] {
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
}

# INSERTION DELAY
# From the clk_1g pin to every register clock pin of the three trees, falls taken from the
# falling edge at half a period.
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
            if {![dict exists $insertion $key] || ($delay eq "min" ? $value < [dict get $insertion $key] : $value > [dict get $insertion $key])} {
                dict set insertion $key $value
            }
        }
    }
}
dict for {key value} $insertion {
    puts $channel [format "insertion %s %.3f" $key $value]
}

# LEAKAGE
puts $channel [format "leakage %.6e" [lindex [sta::design_power [sta::cmd_scene]] 2]]
puts $channel "units [sta::unit_scale time] [sta::unit_scale capacitance]"
puts $channel "end"
close $channel
file rename -force $report.partial $report
