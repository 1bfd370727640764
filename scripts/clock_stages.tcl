source [file join [file dirname [info script]] .. flow mcp backend_setup.tcl]
set_thread_count [env_or THREADS 4]
set database $::env(DB)
set report $::env(REPORT)
read_liberties SS
read_db $database
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $func_sdc
set parasitics [env_or SPEF ""]
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    set_parasitics_estimate
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# LATEST SINK OF EACH CLOCK
set latest [dict create]
foreach entry [clock_sink_arrivals default] {
    lassign $entry name clock early late
    if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 1]} {
        dict set latest $clock [list $name $late]
    }
}

# STAGES FROM THE ROOT
set lines {}
dict for {clock entry} $latest {
    lassign $entry sink late
    set iterm [sta::sta_to_db_pin [get_pins $sink]]
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_inst $net]
        if {$driver eq ""} {
            break
        }
        set chain [linsert $chain 0 $driver]
        if {[regexp {^AO} [[$driver getMaster] getName]]} {
            break
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] \
                         : [lindex [signal_inputs $driver] 0]}]
        set net [$input getNet]
    }
    lappend lines "CLOCK $clock latest sink $sink"
    lappend lines [format "  %-48s %-22s %8s %8s %8s %6s" cell master "in ps" "out ps" "stage ps" fanout]
    set previous ""
    foreach inst $chain {
        set output [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
        set input_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : \
                              [[[lindex [signal_inputs $inst] 0] getMTerm] getName]}]
        set in_late [lindex [pin_arrivals [get_pins [$inst getName]/$input_name] default] 1]
        set out_late [lindex [pin_arrivals $output default] 1]
        set fanout [llength [net_input_loads [[$inst getFirstOutput] getNet]]]
        set stage [expr {$previous eq "" ? $out_late : $out_late - $previous}]
        lappend lines [format "  %-48s %-22s %8.1f %8.1f %8.1f %6d" [$inst getName] [[$inst getMaster] getName] \
            $in_late $out_late $stage $fanout]
        set previous $out_late
    }
    lappend lines [format "  %-48s %-22s %8s %8.1f %8.1f" $sink sink "" $late [expr {$late - $previous}]]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
