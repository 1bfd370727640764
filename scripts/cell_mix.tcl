source [file join [file dirname [info script]] .. flow mcp setup.tcl]
set_thread_count 1

set database $::env(DB)
set report $::env(REPORT)
read_db $database
set block [ord::get_db_block]

# AREAS AND FLAVOURS
# Taps and end caps count in the utilization like cells. Fill, decap and other physical-only
# cells count in neither figure.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 physical 0.0]
set flavours [dict create]
set flavour_areas [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master isFiller] || $type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            set flavour none
        }
        if {![dict exists $flavours $flavour]} {
            dict set flavours $flavour 0
            dict set flavour_areas $flavour 0.0
        }
        dict incr flavours $flavour
        dict set flavour_areas $flavour [expr {[dict get $flavour_areas $flavour] + $area}]
    }
}

set channel [open $report w]
puts $channel "database $database"
puts $channel [format "core_area_um2 %.4f" $core_area]
dict for {kind area} $areas {
    puts $channel [format "area %s %.4f" $kind $area]
}
dict for {flavour count} $flavours {
    puts $channel [format "flavour %s %d %.4f" $flavour $count [dict get $flavour_areas $flavour]]
}
puts $channel "unplaced $unplaced"
puts $channel "end"
close $channel
