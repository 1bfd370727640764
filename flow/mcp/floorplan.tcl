source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_liberties SS
read_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# CORE SIZE
# Flops count at the area of their scan twins, which replace them before placement, so the
# utilization holds for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach library [$db getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set steps [expr {sqrt($core_target * $core_aspect) / $core_height_step}]
    set core_height [expr {(2 * round(($steps - 1) / 2) + 1) * $core_height_step}]
    set core_width [expr {round($core_height / $core_aspect / $site_width) * $site_width}]
}
set height_steps [expr {$core_height / $core_height_step}]
set width_sites [expr {$core_width / $site_width}]
if {abs($height_steps - round($height_steps)) > 1e-6 || int(round($height_steps)) % 2 == 0 \
        || abs($width_sites - round($width_sites)) > 1e-6} {
    error "core $core_width x $core_height um: the height must be an odd multiple of $core_height_step um\
           and the width a whole number of $site_width um sites"
}
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area

# MACRO LOOKUP
# Each kind is found by its kit master and ordered by the last index in its instance name
# (lane, engine or bank), which must run from 0 without gaps.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set name [$inst getName]
            if {![regexp {.*\[(\d+)\\?\]} $name -> index] && ![regexp {.*[^0-9](\d+)} $name -> index]} {
                set index 0
            }
            lappend found [list $index $inst]
        }
    }
    set found [lsort -integer -index 0 $found]
    set expected 0
    foreach entry $found {
        if {[lindex $entry 0] != $expected} {
            error "$master_name instances are not numbered 0 to [expr {[llength $found] - 1}]"
        }
        incr expected
    }
    return [lmap entry $found {lindex $entry 1}]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# DESKEW MACROS
# Lanes 2k and 2k+1 form pair k, which spans slice bands 2k and 2k+1. The even lane stands in
# the west column with its pins facing the tap strip (write side short), the odd lane in the
# east column facing the read logic (read side short). Back to back they have no pins between
# them, so the columns abut. The outer pairs are flush with the core edges and the inner ones
# spread evenly, which leaves equal channels for the buses that cross between the pairs. The
# southern pairs are mirrored, as every macro on the south edge is, to keep pins on track.
set deskew [macros_of fakeregfile_128x64]
if {[llength $deskew] != 8} {
    error "expected 8 deskew macros, found [llength $deskew]"
}
lassign [master_size [lindex $deskew 0]] deskew_width deskew_height
set west_column [snap [expr {$x0 + $west_strip_width}] $site_width]
set east_column [expr {$west_column + $deskew_width}]
set pair_pitch [expr {($core_height - $deskew_height) / 3}]
set pair_bottoms {}
for {set pair 0} {$pair < 4} {incr pair} {
    if {$pair == 3} {
        set y [expr {$y1 - $deskew_height}]
    } else {
        set y [snap [expr {$y0 + $pair * $pair_pitch}] $row_height]
    }
    lappend pair_bottoms $y
    set mirror [expr {$pair < 2}]
    place_at [lindex $deskew [expr {2 * $pair}]] $west_column $y [expr {$mirror ? "MX" : "R0"}]
    place_at [lindex $deskew [expr {2 * $pair + 1}]] $east_column $y [expr {$mirror ? "R180" : "MY"}]
}

# EAST COLUMN
# Frame buffer banks sit at the ends of the east edge and the descriptor RAM right below bank
# 0, all with their pins facing west into the queue manager. The south bank is mirrored so that
# its data pins, like those of the north bank, lie towards the middle of the block.
set frame [macros_of fakeram_256x64]
lassign [master_size [lindex $frame 0]] frame_width frame_height
place_at [lindex $frame 0] [expr {$x1 - $frame_width}] [expr {$y1 - $frame_height}] R0
place_at [lindex $frame 1] [expr {$x1 - $frame_width}] $y0 MX

set descriptor [macros_of fakeram7_256x32]
lassign [master_size [lindex $descriptor 0]] descriptor_width descriptor_height
place_at [lindex $descriptor 0] [expr {$x1 - $descriptor_width}] \
    [expr {$y1 - $frame_height - $descriptor_height}] R0

# CONTEXT RAMS
# Engines alternate between the north and south edges, each RAM above or below its engine and
# west of the queue manager. Pins face west towards the feed queues, data pins towards the
# middle of the block (R0 in the north, MX in the south).
set context [macros_of fakeram7_64x256]
if {[llength $context] != $engines} {
    error "expected $engines context RAMs, found [llength $context]"
}
lassign [master_size [lindex $context 0]] context_width context_height
set context_east [expr {$x1 - $frame_width - $queue_manager_width}]
foreach inst $context {
    set engine [lsearch $context $inst]
    set column [expr {$engine / 2}]
    set x [snap [expr {$context_east - ($column + 1) * $context_width - $column * 2 * $macro_halo}] $site_width]
    if {$engine % 2 == 0} {
        place_at $inst $x [expr {$y1 - $context_height}] R0
    } else {
        place_at $inst $x $y0 MX
    }
}

# HALOS AND CHANNELS
# The halo keeps standard cells off the macro edges, which leaves pin access and room for
# hold buffers. The channels between deskew pairs carry the write buses of the east column
# and the read buses of the west column. A narrow channel gets a soft blockage over its whole
# length, a wide one only at its two mouths, so the placer keeps logic out of the entrances
# and repair can still put buffers there.
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo $halo $halo $halo 0
    }
}
set channel_west $west_column
set channel_east [expr {$east_column + $deskew_width}]
for {set pair 0} {$pair < 3} {incr pair} {
    set bottom [expr {[lindex $pair_bottoms $pair] + $deskew_height}]
    set top [lindex $pair_bottoms [expr {$pair + 1}]]
    if {$top - $bottom < $narrow_channel} {
        set spans [list [list $channel_west $channel_east]]
    } else {
        set spans [list [list $channel_west [expr {$channel_west + $channel_mouth}]] \
            [list [expr {$channel_east - $channel_mouth}] $channel_east]]
    }
    foreach span $spans {
        set blockage [odb::dbBlockage_create $block [dbu [lindex $span 0]] [dbu $bottom] \
            [dbu [lindex $span 1]] [dbu $top]]
        $blockage setSoft
    }
}

# FREE EDGE SPANS
# Stretches of a core edge that no macro touches, halo included, as {start end} in um.
proc free_spans {edge} {
    global x0 y0 x1 y1 macro_halo
    if {$edge in {west east}} {
        set spans [list [list $y0 $y1]]
    } else {
        set spans [list [list $x0 $x1]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
        set touches [dict create west [expr {$left - $x0 < 0.1}] east [expr {$x1 - $right < 0.1}] \
            south [expr {$bottom - $y0 < 0.1}] north [expr {$y1 - $top < 0.1}]]
        if {![dict get $touches $edge]} {
            continue
        }
        if {$edge in {west east}} {
            set cut [list [expr {$bottom - $macro_halo}] [expr {$top + $macro_halo}]]
        } else {
            set cut [list [expr {$left - $macro_halo}] [expr {$right + $macro_halo}]]
        }
        set remaining {}
        foreach span $spans {
            lassign $span start end
            set below [expr {min($end, [lindex $cut 0])}]
            set above [expr {max($start, [lindex $cut 1])}]
            if {$below > $start} {
                lappend remaining [list $start $below]
            }
            if {$above < $end} {
                lappend remaining [list $above $end]
            }
        }
        set spans $remaining
    }
    return $spans
}

# Span of the edge nearest its middle, and the stretch of the given length within it that
# comes closest to being centred on the middle.
proc middle_stretch {edge length} {
    global x0 y0 x1 y1
    set middle [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set best ""
    foreach span [free_spans $edge] {
        lassign $span start end
        set distance [expr {$middle < $start ? $start - $middle : ($middle > $end ? $middle - $end : 0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $start $end]
        }
    }
    lassign $best distance start end
    set length [expr {min($length, $end - $start)}]
    set low [expr {min(max($middle - $length / 2, $start), $end - $length)}]
    return [list $low [expr {$low + $length}]]
}

# TAP PINS
# Eight bands of equal height on the west edge, slice and instance 0 at the south. A tap bus
# carries its slices in equal slices of its width, so bus bit b belongs to slice b / (width / 8).
set tap_buses [concat [port_buses otu_tap_*] [port_buses flexo_tap_*]]
set band_height [expr {$core_height / 8}]
for {set slice 0} {$slice < 8} {incr slice} {
    set band {}
    foreach bus $tap_buses {
        set bits [port_bits $bus]
        if {[llength $bits] % 8 != 0} {
            error "tap bus $bus has [llength $bits] bits, not a multiple of 8"
        }
        set per_slice [expr {[llength $bits] / 8}]
        lappend band {*}[lrange $bits [expr {$slice * $per_slice}] [expr {($slice + 1) * $per_slice - 1}]]
    }
    set bottom [expr {$y0 + $slice * $band_height}]
    place_edge_pins $band west $tap_pin_layer $bottom [expr {$bottom + $band_height}]
}

# MANAGEMENT PINS
set management {}
foreach bus [concat [port_buses mgmt_in_*] [port_buses mgmt_out_*]] {
    lappend management {*}[port_bits $bus]
}
set management_span [middle_stretch east [expr {$core_height / 2}]]
place_edge_pins $management east $management_pin_layer {*}$management_span

# SOUTH PINS
# Chains 0 to 7 on the west side of the clocks and 8 to 15 on the east, each chain's input
# and output side by side, and the clock pins in the middle of the group.
set south {}
for {set chain 0} {$chain < $scan_chain_count / 2} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_mode rst_n clk_1g scan_clk div_sync scan_en
for {set chain [expr {$scan_chain_count / 2}]} {$chain < $scan_chain_count} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_span [middle_stretch south [expr {[llength $south] * $south_pin_pitch}]]
place_edge_pins $south south $south_pin_layer {*}$south_span $south_pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_floorplan
