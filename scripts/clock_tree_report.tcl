source [file join [file dirname [info script]] .. flow mcp setup.tcl]
set_thread_count 1

set database $::env(DB)
set corner $::env(CORNER)
set sdc $::env(SDC)
set report $::env(REPORT)
set spef [env_or SPEF ""]

read_liberties $corner
read_db $database
set block [ord::get_db_block]

# Gates of free branches have their enables tied high, which passes no rising edge in the timer
free_tied_gate_enables

# PARASITICS AND CONSTRAINTS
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
set ::clock_tree_built 1
read_sdc $sdc
load_parasitics

# TREE HEADS
# A sink's head is the first cell above it that is neither a buffer nor an inverter, or the
# first cell of the clock root module. Registers whose head is the root mux are the divider
# counter, and the divider gates head their own trees.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_head {iterm} {
    global clock_root_pattern
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        if {[regexp $clock_root_pattern [$inst getName]] || ![is_repeater $inst]} {
            return [$inst getName]
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return "unknown"
}

# The root mux is the first cell that clk_1g reaches past any repeaters
set root none
set net [[$block findBTerm clk_1g] getNet]
for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater $inst]} {
        set root [$inst getName]
        break
    }
    set net [[$inst getFirstOutput] getNet]
}

# SINKS
# Register clock pins (flops, latches), the macros' clock pins as their Liberty marks them,
# and the clock pins of the clock gates.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list register $pin]
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name==$master"]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] [list macro $pin]
        }
    }
}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name=~ICG*"] -filter "lib_pin_name==CLK"] {
    dict set sinks [get_full_name $pin] [list gate $pin]
}

set channel [open $report.partial w]
puts $channel "session $corner"
puts $channel "database $database"
puts $channel "root $root"
puts $channel "parasitics $parasitics"
dict for {name entry} $sinks {
    lassign $entry kind pin
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set head [clock_head [sta::sta_to_db_pin $pin]]
    if {[llength $clocks] == 0} {
        puts $channel "sink $kind $name none 0 0 $head"
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [format "sink %s %s %s %.2f %.2f %s" $kind $name [join $clocks ,] $early $late $head]
}
puts $channel "units [sta::unit_scale time]"
puts $channel "end"
close $channel
file rename -force $report.partial $report
