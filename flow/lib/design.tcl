proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_lefs {} {
    global platform tech_lef vt_flavours macro_masters
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# The kit's clock gates carry the condition "(ENA) + (!ENA * SE)" on their clock arcs, and with
# scan_en held at 1 in shift mode OpenSTA then passed no clock through any gate whose enable is
# not constant: in sign_4f47d60 the flow's shift session saw 42 tap registers with a path from
# their pins where signoff saw 1,368 missing hold. The flow reads a copy without the condition on
# those arcs. The copy is written once into the build folder, under a temporary name first.
proc clock_gate_liberty {file} {
    global build
    set copy [file join [file normalize $build] liberty [file tail $file]]
    if {[file exists $copy]} {
        return $copy
    }
    file mkdir [file dirname $copy]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set removed 0
    set previous ""
    foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string match "*timing_type : combinational*" $previous]} {
            incr removed
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {$removed == 0} {
        error "no clock gate arc condition found in $file"
    }
    set temporary $copy.[pid]
    set channel [open $temporary w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file rename -force $temporary $copy
    return $copy
}

# Corners are the kit's names (SS, TT, FF). The macros have a typical view only, which
# serves every corner and carries its own derate in the constraints.
proc read_liberties {corners} {
    global platform vt_flavours macro_masters
    source $platform/liberty_suppressions.tcl
    set multi [expr {[llength $corners] > 1}]
    if {$multi} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach flavour $vt_flavours {
            set vt [dict get {L LVT SL SLVT R RVT} $flavour]
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set found [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
                lappend files [expr {$group eq "SEQ" ? [clock_gate_liberty $found] : $found}]
            }
        }
        foreach master $macro_masters {
            lappend files $platform/lib/NLDM/$master.lib
        }
        foreach file $files {
            if {$multi} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_netlist {} {
    global netlist design
    if {![file exists $netlist]} {
        error "netlist $netlist is missing"
    }
    read_verilog $netlist
    link_design $design
}

proc read_stage {name corners} {
    global build
    read_liberties $corners
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    file mkdir $build
    write_db $build/$name.odb
}

proc set_parasitics_estimate {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc set_repair_dont_use {} {
    global vt_flavours repair_flavours
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DC*_ASAP7*}
    foreach flavour $vt_flavours {
        if {$flavour ni $repair_flavours} {
            set_dont_use *_ASAP7_75t_$flavour
        }
    }
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# OpenSTA passes no rising edge through an ICG whose enable is tied high (the 1 GHz root gate),
# which leaves every flop behind it without a launch. The enables are freed for the session
# and tied again before the database is saved.
proc free_tied_gate_enables {} {
    global tied_gate_enables
    set tied_gate_enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm ENA]
        set net [$enable getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
                $enable disconnect
                lappend tied_gate_enables $enable $net
                break
            }
        }
    }
    puts "gate enables freed for timing: [expr {[llength $tied_gate_enables] / 2}]"
}

proc restore_gate_enables {} {
    global tied_gate_enables
    foreach {enable net} $tied_gate_enables {
        $enable connect $net
    }
    set tied_gate_enables {}
}
