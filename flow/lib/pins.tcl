# Pins in list order along one die edge, from low to high coordinate, spread evenly over the
# span from start to end (um) on the layer's tracks and centred in it.
proc place_edge_pins {names edge layer start end {max_pitch 0}} {
    global pin_length
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin lines step
    } else {
        lassign [$grid getGridPatternX 0] origin lines step
    }
    set count [llength $names]
    if {$count == 0} {
        return
    }

    set span [expr {[dbu $end] - [dbu $start]}]
    set tracks [expr {$span / $count / $step}]
    if {$max_pitch > 0} {
        set tracks [expr {min($tracks, [dbu $max_pitch] / $step)}]
    }
    if {$tracks < 2} {
        error "[llength $names] pins do not fit on $layer between $start and $end um"
    }
    set used [expr {($count - 1) * $tracks * $step}]
    set first [expr {[dbu $start] + ($span - $used) / 2}]
    set first [expr {$origin + (($first - $origin + $step - 1) / $step) * $step}]

    set width [microns [$tech_layer getWidth]]
    foreach name $names {
        set position [microns $first]
        set inset [expr {$pin_length / 2}]
        switch $edge {
            west  { set location [list [expr {[microns [$die xMin]] + $inset}] $position] }
            east  { set location [list [expr {[microns [$die xMax]] - $inset}] $position] }
            south { set location [list $position [expr {[microns [$die yMin]] + $inset}]] }
            north { set location [list $position [expr {[microns [$die yMax]] - $inset}]] }
        }
        if {$edge in {west east}} {
            set size [list $pin_length $width]
        } else {
            set size [list $width $pin_length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr first [expr {$tracks * $step}]
    }
}

# Bus names (ports without their bit index) that match a pattern, in netlist order.
proc port_buses {pattern} {
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        regsub {\[\d+\]$} [$bterm getName] {} bus
        if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern $bus] && $bus ni $buses} {
            lappend buses $bus
        }
    }
    return $buses
}

# Port names of a bus from bit 0 upwards, or the port itself when it is a single bit.
proc port_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
