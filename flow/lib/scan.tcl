proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name -> edge rest]} {
        return SDF$edge$rest
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_lockup_latch {inst} {
    return [string match scan_lockup_* [$inst getName]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Tree root of a clock pin: the clock is followed back through buffers, inverters and clock
# gates until a net that a port or the clock root module drives. Flops of one root share a
# tree, and each divided clock, the 1 GHz tree and the root counter have their own.
# The clock gate that drives a flop's clock pin, or "" for a flop on an ungated net.
proc clock_gate_driver {clock_iterm} {
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_root_net {clock_iterm} {
    global clock_root_pattern
    set net [$clock_iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]] > 0} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp $clock_root_pattern [$inst getName]]} {
            return [$net getName]
        }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [lindex [signal_inputs $inst] 0]
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# A flop that captures a port or a flop of another tree straight, through buffers at most.
# Such a flop can be the first stage of a synchronizer, so no chain may end on it.
proc is_capture_flop {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[clock_root_net [$source findITerm CLK]] ne [clock_root_net [$inst findITerm CLK]]}]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return 0
        }
        set net [[lindex [signal_inputs $source] 0] getNet]
    }
    return 0
}

# Scan successors of a net: scan inputs, lockup latch inputs and scan ports reached through
# buffers and inverters that repair may have put on the way.
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup_latch $inst] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Elements of the chain that starts at a scan input port, in shift order. Each element is a
# list of instance name, kind (flop or lockup) and clock tree root.
proc trace_scan_chain {scan_in} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL"} {
        error "no port $scan_in"
    }
    set elements {}
    set net [$bterm getNet]
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            return [dict create elements $elements end "" fanout [llength $next]]
        }
        set next [lindex $next 0]
        if {[string match *BTerm* $next]} {
            set end [$next getName]
            break
        }
        set inst [$next getInst]
        set kind [expr {[is_lockup_latch $inst] ? "lockup" : "flop"}]
        lappend elements [list [$inst getName] $kind [clock_root_net [$inst findITerm CLK]]]
        set net [[$inst getFirstOutput] getNet]
    }
    return [dict create elements $elements end $end fanout 1]
}
