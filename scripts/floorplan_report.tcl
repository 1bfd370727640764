source [file join [file dirname [info script]] .. flow mcp setup.tcl]

set database [env_or DB $build/4_place.odb]
set report [env_or REPORT $build/reports/floorplan.json]
read_db $database
set block [ord::get_db_block]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

proc json_list {items} {
    return "\[[join $items ", "]\]"
}

proc json_object {pairs} {
    set fields {}
    foreach {key value} $pairs {
        lappend fields "[json_string $key]: $value"
    }
    return "{[join $fields ", "]}"
}

proc box_microns {box} {
    return [json_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [microns $value]
    }]]
}

# SETTINGS
set settings [json_object [list \
    design [json_string $design] \
    engines $engines \
    core_utilization $core_utilization \
    core_aspect $core_aspect \
    west_strip_width $west_strip_width \
    macro_halo $macro_halo \
    scan_chain_count $scan_chain_count \
    signal_layers [json_list [lmap layer $signal_layers {json_string $layer}]] \
    clock_layers [json_list [lmap layer $clock_layers {json_string $layer}]] \
    supply_pin_layer [json_string $supply_pin_layer] \
    supply_top_layer [json_string $supply_top_layer]]]

# AREAS
set property [odb::dbDoubleProperty_find $block start_cell_area_um2]
set start_cell_area [expr {$property eq "NULL" ? "null" : [$property getValue]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        incr plain_flops
    }
}
set areas [json_object [list \
    start_cells $start_cell_area cells $cell_area taps $tap_area macros $macro_area]]

# MACROS
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_values null
    if {$halo ne "NULL"} {
        set halo_values [json_list [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            format %.4f [microns $value]
        }]]
    }
    # Side of the macro that holds its signal pins, from the pin shapes as placed
    set sides [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [dict create \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $nearest
    }
    lappend macros [json_object [list \
        name [json_string [$inst getName]] \
        master [json_string [[$inst getMaster] getName]] \
        orient [json_string [$inst getOrient]] \
        status [json_string [$inst getPlacementStatus]] \
        box [box_microns $box] \
        halo $halo_values \
        pin_sides [json_object [list west [dict get $sides west] east [dict get $sides east] \
            south [dict get $sides south] north [dict get $sides north]]]]]
    lappend macro_boxes $box $halo
}

# Standard cells inside a macro or its halo
set halo_intrusions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach {box halo} $macro_boxes {
        set left [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
        set bottom [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
        set right [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
        set top [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            incr halo_intrusions
        }
    }
}

# BLOCKAGES
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [json_object [list \
        box [box_microns [$blockage getBBox]] soft [expr {[$blockage isSoft] ? "true" : "false"}]]]
}

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [json_object [list layer [json_string [[$box getTechLayer] getName]] box [box_microns $box]]]
        }
    }
    lappend ports [json_object [list \
        name [json_string [$bterm getName]] \
        direction [json_string [$bterm getIoType]] \
        use [json_string [$bterm getSigType]] \
        shapes [json_list $shapes]]]
}

# SCAN CHAINS
# Each chain as runs of one kind on one clock tree root, from scan input to scan output.
set chains {}
foreach scan_in [port_bits scan_in] {
    set trace [trace_scan_chain $scan_in]
    set runs {}
    set run ""
    set last_flop ""
    foreach element [dict get $trace elements] {
        lassign $element name kind root
        if {$kind eq "flop"} {
            set last_flop $name
        }
        if {$run ne "" && [lindex $run 0] eq $kind && [lindex $run 1] eq $root} {
            lset run 2 [expr {[lindex $run 2] + 1}]
        } else {
            if {$run ne ""} {
                lappend runs $run
            }
            set run [list $kind $root 1]
        }
    }
    if {$run ne ""} {
        lappend runs $run
    }
    set last_capture false
    if {$last_flop ne "" && [is_capture_flop [$block findInst $last_flop]]} {
        set last_capture true
    }
    lappend chains [json_object [list \
        scan_in [json_string $scan_in] \
        scan_out [json_string [dict get $trace end]] \
        fanout [dict get $trace fanout] \
        runs [json_list [lmap run $runs {
            json_object [list kind [json_string [lindex $run 0]] root [json_string [lindex $run 1]] count [lindex $run 2]]
        }]] \
        last_flop [json_string $last_flop] \
        last_is_capture $last_capture]]
}

# Tree roots that also clock the divider gates: the root counter's clock
set divider_roots {}
foreach net [$block getNets] {
    if {![regexp $clock_root_pattern [$net getName]] && [llength [$net getBTerms]] == 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp $clock_root_pattern [$inst getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend divider_roots [json_string [$net getName]]
            break
        }
    }
}

# ROUTING LAYERS
set top_wire_layer ""
set top_level 0
set decoder [odb::dbWireDecoder]
set layer_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layer_opcodes} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_wire_layer [$layer getName]
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set name [[$box getTechLayer] getName]
                if {$name ni $supply_layers} {
                    lappend supply_layers $name
                }
            }
        }
    }
}
set routing [json_object [list \
    min_routing_layer [json_string [expr {[$block getMinRoutingLayer] > 0 ? [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] : ""}]] \
    max_routing_layer [json_string [expr {[$block getMaxRoutingLayer] > 0 ? [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] : ""}]] \
    top_signal_wire_layer [json_string $top_wire_layer] \
    supply_wire_layers [json_list [lmap layer $supply_layers {json_string $layer}]]]]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [json_object [list \
    database [json_string $database] \
    settings $settings \
    die [box_microns [$block getDieArea]] \
    core [box_microns [$block getCoreArea]] \
    areas $areas \
    scan_flops $scan_flops \
    plain_flops $plain_flops \
    halo_intrusions $halo_intrusions \
    macros [json_list $macros] \
    blockages [json_list $blockages] \
    ports [json_list $ports] \
    divider_roots [json_list $divider_roots] \
    chains [json_list $chains] \
    routing $routing]]
close $channel
puts "floorplan report: $report"
