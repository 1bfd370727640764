# Writes OUT, the internal power of every SRAM macro by pin class at TT
source [file join [file dirname [info script]] .. flow mcp backend_setup.tcl]
set_thread_count [env_or THREADS 1]
read_liberties TT
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# ACTIVITY
# The power check's own file comes first, then any file that replaces the activity of macro pins.
# The check's file keeps its figures in the namespace so.
namespace eval ::so {}
foreach file $::env(ACTIVITY) {
    source $file
}

# PIN CLASSES
# Each class is zeroed in turn, so the drop in a macro's internal power is that class's share. The
# duty stays, because the data pins' power depends on the write enable's state.
set pin_class {
    wclk clock rclk clock clk clock
    wen_in enable ren_in enable ce_in enable we_in enable
    waddr_in address raddr_in address addr_in address
    wdata_in data wmask_in data wd_in data
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set scene [sta::cmd_scene]

proc macro_figures {} {
    global macros scene
    set figures {}
    foreach macro $macros {
        lappend figures [sta::instance_power $macro $scene]
    }
    return $figures
}

# Every duty is read before the first change, because reading an activity after a change propagates
# the activity over the whole design again.
set duties {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set port [regsub {\[.*} [get_property $pin lib_pin_name] ""]
        if {[dict exists $pin_class $port]} {
            lappend duties [dict get $pin_class $port] $pin [lindex [get_property $pin activity] 1]
        }
    }
}

set stages [list [macro_figures]]
foreach class {clock enable address data} {
    foreach {group pin duty} $duties {
        if {$group eq $class} {
            sta::set_power_pin_activity $pin 0 $duty
        }
    }
    lappend stages [macro_figures]
}

# TABLE
# Internal power by pin class, then the read data nets' switching power and the leakage, in mW.
set table [open $::env(OUT) w]
puts $table "instance\tcell\tclock_mw\tenable_mw\taddress_mw\tdata_mw\tread_switching_mw\tleakage_mw\ttotal_mw"
foreach macro $macros index [lsearch -all $macros *] {
    set row [list [get_full_name $macro] [get_property $macro ref_name]]
    for {set stage 1} {$stage <= 4} {incr stage} {
        set before [lindex $stages [expr {$stage - 1}] $index 0]
        set after [lindex $stages $stage $index 0]
        lappend row [format %.4f [expr {($before - $after) * 1e3}]]
    }
    lassign [lindex $stages 0 $index] internal switching leakage total
    lappend row [format %.4f [expr {$switching * 1e3}]] [format %.4f [expr {$leakage * 1e3}]] \
        [format %.4f [expr {$total * 1e3}]]
    puts $table [join $row \t]
}
close $table
puts "MACRO POWER TABLE $::env(OUT)"
