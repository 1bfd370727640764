source [file join [file dirname [info script]] .. flow mcp backend_setup.tcl]
read_lefs
read_db $::env(DB)
set source [env_or SOURCE wires]

# CLOCK NET CLASSES
# trunk: the nets on the trunk rule (spine, legs, taps, tap drivers); gate: gate outputs to the
# leaf buffers; leaf: leaf buffers to the sinks.
proc clock_net_class {net} {
    if {[$net getNonDefaultRule] ne "NULL"} {
        return trunk
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
        return other
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return gate
    }
    if {[string match *_leaf* [$driver getName]]} {
        return leaf
    }
    return other
}

# LENGTH BY LAYER
# Routed wires count their segments; global routes count each guide box along its longer side, so
# the via stacks of a guide show as short lengths on the lower layers.
set lengths [dict create]
set rules [dict create]
set nets 0
odb::dbWireDecoder decoder
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set class [clock_net_class $net]
    incr nets
    if {$source eq "guides"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths "$class [[$guide getLayer] getName]" [expr {max([$box dx], [$box dy])}]
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict incr lengths "$class unrouted" 1
        continue
    }
    # Decoder opcodes: 0 to 2 start a path on a layer, 4 and 5 are points, 11 names the path's rule.
    decoder begin $wire
    set layer ""
    set previous ""
    set rule default
    while {[set opcode [decoder next]] != 12} {
        if {$opcode <= 2} {
            set layer [[decoder getLayer] getName]
            set previous ""
            set rule default
        } elseif {$opcode == 11} {
            set rule rule
        } elseif {$opcode == 4 || $opcode == 5} {
            set point [lrange [decoder getPoint] 0 1]
            if {$previous ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths "$class $layer" $step
                dict incr rules "$class $layer $rule" $step
            }
            set previous $point
        }
    }
}
if {$nets == 0} {
    error "no clock nets in $::env(DB)"
}
set lines [list "CLOCK NET LENGTH BY LAYER ($source, um), $nets clock nets"]
foreach key [lsort [dict keys $lengths]] {
    set value [dict get $lengths $key]
    lappend lines [format "%-8s %-9s %12.1f" {*}$key [expr {[string match *unrouted $key] ? $value : [microns $value]}]]
}
if {[dict size $rules] > 0} {
    lappend lines "" "ROUTED LENGTH BY RULE (um)"
    foreach key [lsort [dict keys $rules]] {
        lappend lines [format "%-8s %-5s %8s %12.1f" {*}$key [microns [dict get $rules $key]]]
    }
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
