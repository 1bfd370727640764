source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn SS
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name. The twins have the same D, CLK
# and QN, and the scan enable goes to every SE now. SI waits for the stitching below.
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "no scan_en port to drive the scan enables"
}
set scan_enable [$scan_enable getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [scan_twin $master] eq ""} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# TIE CELLS
# Synthesis leaves one tie cell for each constant, whose net then spans the block. Each load
# gets its own tie cell here, so that global placement puts it beside its load, and neighbours
# share one again after global placement (TIE CELL SHARING below).
set tie_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set port [lindex [get_lib_pins */$master/*] 0]
    set library [get_name [get_property [get_property $port lib_cell] library]]
    repair_tie_fanout $library/$master/[get_name $port]
}

free_tied_gate_enables
read_sdc $func_sdc
set_parasitics_estimate
set_repair_dont_use

# SYNTHESIS BUFFERS
# The first timing-driven round of global placement takes out nearly every buffer that synthesis
# left, one by one on a single core, which took 20 of the stage's 26 minutes on the netlist of
# sign_b338a54. They are removed here in one pass instead. The clock root's buffer stays,
# because the clock trees start at it.
set synthesis_buffers [lmap inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp $clock_root_pattern [$inst getName]]} {
        continue
    }
    $inst getName
}]
if {[llength $synthesis_buffers] > 0} {
    remove_buffers {*}$synthesis_buffers
}

# FRAME BANK BUS STRIP
# Both frame banks face west with their ports on one line, and between them that line runs
# through open core. The placer puts the bus drivers on it, from either side, which gives each
# bus net a box narrower than a routing tile. Its congestion estimate then stacks both buses into
# one tile column at twice that column's capacity, where inflating cells cannot change it, so
# the estimate stays above the routability target through every round. Cells are kept out of a
# strip on each side of the line, as wide as one bank's bus needs on the vertical layers at the
# two thirds of their tracks that global routing leaves (adjustments M3 0.45, M5 and M7 0.25).
# The strip holds for global placement only.
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        set inst
    }]]
if {[llength $banks] != 2} {
    error "expected 2 frame banks, found [llength $banks]"
}
set bus_wires 0
foreach mterm [[[lindex $banks 0] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        incr bus_wires
    }
}
set tech [$db getTech]
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set tracks_per_micron 0.0
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest && [$layer getDirection] eq "VERTICAL"} {
        set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [$layer getPitch]]}]
    }
}
set bus_width [expr {$bus_wires / ($tracks_per_micron * 2.0 / 3.0)}]
set bank_edge [[[lindex $banks 0] getBBox] xMin]
set bus_strip [odb::dbBlockage_create $block [expr {$bank_edge - [dbu $bus_width]}] \
    [[[lindex $banks 0] getBBox] yMax] [expr {$bank_edge + [dbu $bus_width]}] [[[lindex $banks 1] getBBox] yMin]]
puts [format "bank bus strip: %d wires, %.2f um each side" $bus_wires $bus_width]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $bus_strip

# SCAN CHAINS
# Flops are grouped by clock tree and ordered along a Hilbert curve over the core within each
# group. The flops behind one clock gate stay together, at the place of their gate on the curve:
# a shift step between two gated groups is timed across the skew of two gate branches, and in
# clean_97a5b5f such steps in the counter bank (a gate a counter) took 1,365 of the 1,655 hold
# cells over the bank. The groups are laid end to end and the sequence is cut into equal chains,
# so a chain stays in one tree except where it runs from one group into the next. A lockup
# latch on the launching clock sits at each such step. The root counter's flops go into the
# middle of the first chain: a counter flop next to a scan port would count as a port register,
# whose clock (taken before the tree) is far from the other port registers'.
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set core [$block getCoreArea]
set curve_order 10
set cell_size [expr {max([$core dx], [$core dy]) / double(1 << $curve_order) + 1}]
set groups [dict create]
set gate_indices [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [instance_center $inst] center_x center_y
    set x [expr {int(($center_x - [$core xMin]) / $cell_size)}]
    set y [expr {int(($center_y - [$core yMin]) / $cell_size)}]
    set root [clock_root_net [$inst findITerm CLK]]
    if {$root eq ""} {
        error "no clock tree root found for [$inst getName]"
    }
    set index [hilbert_index $x $y $curve_order]
    set gate_index $index
    set gate [clock_gate_driver [$inst findITerm CLK]]
    if {$gate ne ""} {
        if {![dict exists $gate_indices $gate]} {
            lassign [instance_center $gate] gate_x gate_y
            dict set gate_indices $gate [hilbert_index [expr {int(($gate_x - [$core xMin]) / $cell_size)}] \
                                             [expr {int(($gate_y - [$core yMin]) / $cell_size)}] $curve_order]
        }
        set gate_index [dict get $gate_indices $gate]
    }
    dict lappend groups $root [list $gate_index $inst $center_x $index]
}

# The root counter's tree is the one whose net also clocks the divider gates in the clock root.
set ordered_groups {}
set counter_root ""
dict for {root members} $groups {
    set root_counter 0
    foreach iterm [[$block findNet $root] getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp $clock_root_pattern [$inst getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            set root_counter 1
            set counter_root $root
        }
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend ordered_groups [list [expr {$root_counter ? -1e12 : $mean_x}] $root]
}
set sequence {}
set counter_members {}
foreach entry [lsort -real -index 0 $ordered_groups] {
    set root [lindex $entry 1]
    foreach member [lsort -integer -index 0 [lsort -integer -index 3 [dict get $groups $root]]] {
        if {$root eq $counter_root} {
            lappend counter_members [list [lindex $member 1] $root]
        } else {
            lappend sequence [list [lindex $member 1] $root]
        }
    }
}
set flop_count [expr {[llength $sequence] + [llength $counter_members]}]
set middle [expr {($flop_count / $scan_chain_count) / 2}]
set sequence [concat [lrange $sequence 0 [expr {$middle - 1}]] $counter_members [lrange $sequence $middle end]]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# The output port is timed in functional mode, so each chain is turned to end at its southern
# end, next to the scan pins.
set chains [lmap members $chains {
    set first [lindex [instance_center [lindex $members 0 0]] 1]
    set last [lindex [instance_center [lindex $members end 0]] 1]
    if {$first < $last} {
        set members [lreverse $members]
    }
    set members
}]
foreach members $chains {
    if {[lindex $members 0 1] eq $counter_root || [lindex $members end 1] eq $counter_root} {
        error "a root counter flop ends a scan chain next to a scan port"
    }
}

# No chain may end on a flop that could be a synchronizer's first stage. Such a tail trades
# places with the nearest earlier flop of the same tree that is not one.
set chains [lmap members $chains {
    set last [expr {[llength $members] - 1}]
    set tail [lindex $members $last]
    if {[is_capture_flop [lindex $tail 0]]} {
        for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
            set candidate [lindex $members $position]
            if {[lindex $candidate 1] eq [lindex $tail 1] && ![is_capture_flop [lindex $candidate 0]]} {
                lset members $position $tail
                lset members $last $candidate
                break
            }
        }
    }
    set members
}]

# Chains are numbered from west to east, like their pins on the south edge.
set chains [lmap entry [lsort -real -index 0 [lmap members $chains {
    list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [instance_center [lindex $member 0]] 0}]] / double([llength $members])}] $members
}]] {lindex $entry 1}]

set lockup_master [$db findMaster $scan_lockup_cell]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach member [lindex $chains $chain] {
        lassign $member flop root

        # A step into the root counter needs no latch. The counter is clocked at the root, some
        # 450 ps ahead of any tree flop, so its hold is safe, while a latch on the tree's clock
        # would leave it half a cycle less that lead for setup (-173 ps at SS).
        if {$previous ne "" && [lindex $previous 1] ne $root && $root ne $counter_root} {
            set launch [lindex $previous 0]
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            set origin [$launch getLocation]
            $latch setLocation [lindex $origin 0] [lindex $origin 1]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$flop findITerm SI] connect $previous_net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_scan_q]
        }
        set previous_net [$output getNet]
        set previous $member
    }

    # The output port leaves the tie-low net that stood in for it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
puts "scan chains: $scan_chain_count, $flop_count flops, $lockups lockup latches"

# PORT BUFFERS
# Ports are buffered only now, when the scan ports have their chains. Inputs under case
# analysis (the scan controls) are left out by buffer_ports, so they are buffered by hand.
# The clock ports feed the root mux directly, where the trees start.
buffer_ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        regsub -all {\W} [$bterm getName] _ name
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    }
}


# TIE CELL SHARING
# A tie cell drives at most 8 loads, each within 10 um (Manhattan) of it. The load is then at
# most 8 pins of about 0.6 fF and 80 um of wire (13.9 fF at the kit's 0.173 fF/um), 18.7 fF, well
# inside the 46.08 fF that an x1 output may drive at SS. No timing check covers a tie net, so
# it is held to that figure. Loads are grouped in tiles of 5 um, and the tie cell that stays
# moves to the centroid of its group, so no load is more than 10 um from it. This runs after
# the gate enables are tied again, so that their ties are shared too.
restore_gate_enables
set tie_fanout 8
set tie_tile [expr {5.0 * [$block getDbUnitsPerMicron]}]
foreach master $tie_masters {
    set pin [get_name [lindex [get_lib_pins */$master/*] 0]]
    set tiles [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set output [$inst findITerm $pin]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            continue
        }

        # The scan outputs' own tie cells are left without a load once the chains drive the ports
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            continue
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            lassign [instance_center [$iterm getInst]] x y
            dict lappend tiles [list [expr {int($x / $tie_tile)}] [expr {int($y / $tie_tile)}]] [list $iterm $inst $x $y]
        }
    }
    set before [llength [lsort -unique [concat {*}[lmap {tile loads} $tiles {lmap load $loads {lindex $load 1}}]]]]
    set after 0
    dict for {tile loads} $tiles {
        set loads [lsort -integer -index 3 [lsort -integer -index 2 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
            set keep [lindex $group 0 1]
            set keep_net [[$keep findITerm $pin] getNet]
            foreach load $group {
                lassign $load iterm tie
                if {$tie eq $keep} {
                    continue
                }
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keep_net
                if {[llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old_net
                }
            }
            set center_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set center_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / double([llength $group]))}]
            $keep setLocation [expr {$center_x - [[$keep getMaster] getWidth] / 2}] [expr {$center_y - [[$keep getMaster] getHeight] / 2}]
            $keep setPlacementStatus PLACED
            incr after
        }
    }
    puts "tie cells $master: $before before sharing, $after after"
}

# Cells still overlap here, and the lockup latches sit on their launching flops: place.tcl
# repairs and legalizes this database.
save_stage 4_global
