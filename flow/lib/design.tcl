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
                set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
                lappend files [lindex $found 0]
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
