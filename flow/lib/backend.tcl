# CLOCK ROOT
# The root mux is the first cell that the clk_1g port reaches past any buffers.
proc first_cell_past_buffers {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $loads
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $loads
        }
        set net [[$inst getFirstOutput] getNet]
    }
    error "no cell found past the buffers on [$net getName]"
}

proc clock_root_mux {} {
    set port [[ord::get_db_block] findBTerm clk_1g]
    set loads [first_cell_past_buffers [$port getNet]]
    if {[llength $loads] != 1} {
        error "clk_1g reaches [llength $loads] cells, not one root mux"
    }
    return [[lindex $loads 0] getInst]
}

proc root_mux_net {} {
    return [[[clock_root_mux] getFirstOutput] getNet]
}

# Before the tree is built, the heads are the buffer and the gates straight on the mux output.
proc clock_tree_heads {} {
    set heads {}
    foreach iterm [[root_mux_net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
            lappend heads $inst
        }
    }
    return $heads
}

# The root mux goes beside the clk_1g pin, and the tree heads and the divider counter in the
# row above it, so the root net stays a few microns long. They are fixed there: left free,
# they were found up to 65 um away after the tree and legalization, and the root net then
# cost about 100 ps.
proc place_clock_root {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set site_width [[[lindex $rows 0 1] getSite] getWidth]
    set pin [[$block findBTerm clk_1g] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

    set mux [clock_root_mux]
    set cells {}
    foreach iterm [[root_mux_net] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    place_fixed $mux $x [lindex $rows 1 1]
    set left $x
    set right [expr {$x + [[$mux getMaster] getWidth]}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$right - $x <= $x - $left} {
            place_fixed $inst $right [lindex $rows 2 1]
            set right [expr {$right + $width}]
        } else {
            set left [expr {$left - $width}]
            place_fixed $inst $left [lindex $rows 2 1]
        }
    }
    puts "clock root at [format %.2f [microns $x]] um: [lmap inst [concat $mux $cells] {$inst getName}]"
}

proc place_fixed {inst x row} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# Buffers between the root mux and the tree heads or the divider counter, which the tree
# builder adds when it balances the root against the leaves.
proc root_level_buffers {} {
    global clock_root_pattern
    set buffers {}
    set sinks {}
    set pending [list [root_mux_net]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set dummy [expr {[$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"}]
            if {([string match BUF* [[$inst getMaster] getName]] || $dummy) && ![regexp $clock_root_pattern [$inst getName]]} {
                lappend buffers $inst
                if {!$dummy} {
                    lappend pending [[$inst getFirstOutput] getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# The heads and the counter go straight back onto the mux output, and the buffers go.
proc strip_root_buffers {} {
    set block [ord::get_db_block]
    set root [root_mux_net]
    lassign [root_level_buffers] buffers sinks
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $buffers {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
            set output [$output getNet]
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    puts "root buffers removed: [llength $buffers], sinks on the root mux: [lmap iterm $sinks {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]"
}

# The tree builder puts each tree's first buffers at the middle of their sinks, so a head at
# the south edge would drive the whole trunk, and the net repair would string weak buffers
# along it (about 125 ps). A strong buffer beside each head drives the trunk instead.
proc drive_tree_trunks {heads} {
    global clock_root_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set index 0
    foreach head $heads {
        set net [[$head getFirstOutput] getNet]
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set name clock_trunk_$index
        set buffer [odb::dbInst_create $block $master $name]
        set trunk [odb::dbNet_create $block ${name}_out]
        $trunk setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $trunk
        }
        [lindex [signal_inputs $buffer] 0] connect $net
        [$buffer getFirstOutput] connect $trunk
        lassign [$head getLocation] x y
        $buffer setLocation $x [expr {$y + $row_height}]
        $buffer setPlacementStatus PLACED
        puts "trunk of [$head getName] on $name, [llength $loads] loads"
        incr index
    }
}

# MACRO CLOCK PINS
# Clock pins of the macros, as the Liberty marks them.
proc macro_clock_pins {} {
    set found {}
    foreach pin [macro_clock_sta_pins] {
        lappend found [sta::sta_to_db_pin $pin]
    }
    return $found
}

proc macro_clock_sta_pins {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $masters} {
            lappend masters $master
        }
    }
    set found {}
    foreach master $masters {
        foreach pin [get_pins -of_objects [get_cells * -filter "ref_name==$master"]] {
            if {[get_property $pin is_clock]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Drivers of the leaf nets below a clock net, followed through buffers and inverters. A leaf
# net reaches a register clock pin, not only clock gates.
proc clock_tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

proc iterm_location {iterm} {
    set average [$iterm getAvgXY]
    if {[lindex $average 0]} {
        return [lrange $average 1 2]
    }
    return [instance_center [$iterm getInst]]
}

# Each macro clock pin gets a buffer of its own, a twin of the nearest leaf buffer of its
# tree, beside that leaf and driven from the same net. The macro is then clocked at the level
# of that leaf's registers, and the leaf keeps its own load.
proc hang_macro_clocks {pins_and_nets} {
    set block [ord::get_db_block]
    set count 0
    foreach {iterm net} $pins_and_nets {
        set leaves [clock_tree_leaves $net]
        if {[llength $leaves] == 0} {
            error "no leaf buffer below [$net getName] for [[$iterm getInst] getName]"
        }
        lassign [iterm_location $iterm] pin_x pin_y
        set best ""
        foreach leaf $leaves {
            lassign [instance_center $leaf] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $leaf]
            }
        }
        lassign $best distance leaf
        set name macro_clock_buffer_$count
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        [lindex [signal_inputs $buffer] 0] connect [[lindex [signal_inputs $leaf] 0] getNet]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer getFirstOutput] connect $output
        $iterm connect $output
        lassign [$leaf getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "macro clock %s/%s on %s, twin of %s, %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $name [$leaf getName] [microns $distance]]
        incr count
    }
    puts "macro clock pins on buffers of their own: $count"
}

# CLOCK ARRIVALS
# Rise arrivals of the clock at each sink in one scene, as {pin clock early late} in ps. A
# path's tag names its scene, so one session with both corners can still report the slow one.
proc clock_sink_arrivals {scene} {
    set pins [concat [all_registers -clock_pins] [macro_clock_sta_pins]]
    set seen [dict create]
    set arrivals {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        get_property $pin arrival_max_rise
        set early ""
        set late ""
        set clock ""
        foreach vertex [$pin vertices] {
            foreach min_max {min max} {
                set iterator [$vertex path_iterator rise $min_max]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> tag_scene tag_clock] || $tag_scene ne $scene} {
                        continue
                    }
                    set arrival [expr {[$path arrival] * 1e12}]
                    set clock $tag_clock
                    if {$min_max eq "min"} {
                        set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
                    } else {
                        set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
                    }
                }
                $iterator finish
            }
        }
        if {$late ne ""} {
            lappend arrivals [list $name $clock $early $late]
        }
    }
    return $arrivals
}

# Insertion and skew over every sink of the three trees, macros included, in one scene. The
# divider counter at the root is left out: it is clocked ahead of the gates that it enables.
proc report_clock_insertion {stage scene} {
    global build
    set root_net [[root_mux_net] getName]
    set excluded {}
    set groups [dict create]
    foreach entry [clock_sink_arrivals $scene] {
        lassign $entry name clock early late
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm ne "NULL" && [clock_root_net $iterm] eq $root_net} {
            lappend excluded [list $name $early $late]
            continue
        }
        dict lappend groups $clock [list $name $early $late]
    }
    set lines [list [format "%-10s %7s %9s %9s %9s  %s" clock sinks "min ps" "max ps" "skew ps" "latest sink"]]
    set all_early {}
    set all_late {}
    set macro_pins [dict create]
    foreach pin [macro_clock_sta_pins] {
        dict set macro_pins [get_full_name $pin] 1
    }
    dict for {clock members} $groups {
        set earliest [lindex [lsort -real -index 1 $members] 0]
        set latest [lindex [lsort -real -index 2 $members] end]
        lappend all_early [lindex $earliest 1]
        lappend all_late [lindex $latest 2]
        lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f  %s" $clock [llength $members] \
            [lindex $earliest 1] [lindex $latest 2] [expr {[lindex $latest 2] - [lindex $earliest 1]}] [lindex $latest 0]]
        set macros [lmap member $members {
            if {![dict exists $macro_pins [lindex $member 0]]} continue
            set member
        }]
        set registers [lmap member $members {
            if {[dict exists $macro_pins [lindex $member 0]]} continue
            set member
        }]
        foreach {kind subset} [list registers $registers "macro clock pins" $macros] {
            if {[llength $subset] == 0} {
                continue
            }
            set first [lindex [lsort -real -index 1 $subset] 0]
            set last [lindex [lsort -real -index 2 $subset] end]
            lappend detail_lines [format "%-10s %7d %9.1f %9.1f %9.1f  %s, earliest %s" $clock [llength $subset] \
                [lindex $first 1] [lindex $last 2] [expr {[lindex $last 2] - [lindex $first 1]}] $kind [lindex $first 0]]
        }
    }
    if {[info exists detail_lines]} {
        lappend lines {*}$detail_lines
    }
    if {[llength $all_early] > 0} {
        set low [tcl::mathfunc::min {*}$all_early]
        set high [tcl::mathfunc::max {*}$all_late]
        lappend lines [format "%-10s %7s %9.1f %9.1f %9.1f" all "" $low $high [expr {$high - $low}]]
    }
    foreach entry [lrange $excluded 0 9] {
        lappend lines [format "left out (root counter) %s %.1f to %.1f ps" {*}$entry]
    }
    if {[llength $excluded] > 10} {
        lappend lines "left out (root counter) [llength $excluded] sinks in all"
    }
    set text "CLOCK INSERTION AT [string toupper $stage], $scene WITH DERATES\n[join $lines \n]"
    puts $text
    file mkdir $build/reports
    set channel [open $build/reports/${stage}_clock.rpt w]
    puts $channel $text
    close $channel
}

# HOLD BY CLOCK
proc report_hold_by_clock {stage} {
    global build
    set summary {}
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set worst ""
        foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] {
            set worst [get_property $path slack]
        }
        set failing 0
        foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
            incr failing
        }
        if {$worst eq ""} {
            lappend summary [format "%-10s no paths" $clock]
        } else {
            lappend summary [format "%-10s hold WNS %9.3f ns  failing endpoints %d" $clock [expr {$worst / 1000.0}] $failing]
        }
    }
    puts "HOLD AT [string toupper $stage]"
    puts [join $summary \n]
    file mkdir $build/reports
    set channel [open $build/reports/${stage}_hold.rpt w]
    puts $channel "HOLD BY CLOCK\n[join $summary \n]"
    close $channel
}

# STREAMING
# KLayout resolves LEF paths in a technology file from the DEF's folder, so the copy of the
# kit's technology file names every LEF by its absolute path.
proc stream_gds {def gds} {
    global platform tech_lef vt_flavours macro_masters design gds_allow_empty build
    set lefs [list $tech_lef]
    set layouts {}
    foreach flavour $vt_flavours {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        lappend layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
    foreach master $macro_masters {
        lappend lefs $platform/lef/$master.lef
    }
    set channel [open $platform/KLayout/asap7.lyt]
    set technology [read $channel]
    close $channel
    set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
    regsub {<lef-files>.*</lef-files>} $technology $entries technology
    set technology_file [file normalize $build/klayout.lyt]
    set channel [open $technology_file w]
    puts -nonewline $channel $technology
    close $channel

    set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
    set log [file rootname $gds]_stream.log
    if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $def] \
                    -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=[file normalize $gds] \
                    -rd tech_file=$technology_file -rd layer_map= \
                    -r $::env(FLOW_HOME)/util/def2stream.py >& $log} message]} {
        error "GDS streaming failed, see $log: $message"
    }
    puts "GDS written: $gds"
}
