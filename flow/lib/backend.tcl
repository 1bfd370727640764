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
# cost about 100 ps. Fixed cells are not legalized, so each one steps past the tap cells.
proc place_clock_root {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set site_width [[[lindex $rows 0 1] getSite] getWidth]
    set pin [[$block findBTerm clk_1g] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set mux_row [lindex $rows 1 1]
    set cell_row [lindex $rows 2 1]
    set mux_taps [tap_spans $mux_row]
    set cell_taps [tap_spans $cell_row]

    # The lockup latch on the counter's clock is left to the legalizer. Each fixed cell gets a
    # slot of twice its width, because repair may upsize a counter flop or latch in place, and
    # the legalizer moves no fixed cell: an upsized latch abutting the mux stopped the routing
    # stage with DPL-0033.
    set mux [clock_root_mux]
    set cells {}
    foreach iterm [[root_mux_net] getITerms] {
        if {[$iterm isInputSignal] && ![is_lockup_latch [$iterm getInst]]} {
            lappend cells [$iterm getInst]
        }
    }
    set x [clear_of_spans $x [[$mux getMaster] getWidth] $mux_taps 1]
    place_fixed $mux $x $mux_row
    set left $x
    set right [expr {$x + [[$mux getMaster] getWidth]}]
    foreach inst $cells {
        set slot [expr {2 * [[$inst getMaster] getWidth]}]
        if {$right - $x <= $x - $left} {
            set right [clear_of_spans $right $slot $cell_taps 1]
            place_fixed $inst $right $cell_row
            set right [expr {$right + $slot}]
        } else {
            set left [clear_of_spans [expr {$left - $slot}] $slot $cell_taps -1]
            place_fixed $inst $left $cell_row
        }
    }
    puts "clock root at [format %.2f [microns $x]] um: [lmap inst [concat $mux $cells] {$inst getName}]"
}

proc tap_spans {row} {
    set bottom [[$row getBBox] yMin]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box yMin] == $bottom} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# Moves x right (direction 1) or left (-1) until a cell of this width at x clears every span.
proc clear_of_spans {x width spans direction} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$direction > 0 ? $high : $low - $width}]
                set moved 1
            }
        }
    }
    return $x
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
            set iterm [sta::sta_to_db_pin $pin]
            lappend arrivals [list $name $clock $early $late [iterm_full_name $iterm]]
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

# TREE BALANCE
# Clock cells are the buffers and gates of the trees. Every other clock pin below them is a sink.
proc is_clock_tree_cell {inst} {
    return [regexp {^(BUF|ICG|CKINV|INV)} [[$inst getMaster] getName]]
}

proc net_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock gates get a stronger and faster master. The wrapper's ICGx1 drove only its own
# two-level tree, which added about 60 ps under every gate.
proc size_clock_gates {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster $master
            incr count
        }
    }
    puts "clock gates on $master_name: $count"
}

# The builder's balancing buffers (delaybuf_*) are removed, and each tree is balanced again
# below by balance_clock_arrivals, which delays only the branches that need it.
proc remove_balance_buffers {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set input [[lindex [signal_inputs $inst] 0] getNet]
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [net_input_loads $output] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr count
    }
    puts "balancing buffers removed: $count"
}

# Buffers and sinks below a net, through buffers only.
proc buffered_subtree {net} {
    set buffers {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [net_input_loads $net] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# A gate with a small, compact group of sinks drives them straight, without the builder's
# subtree, so gated sinks come about one buffer level after the free ones.
proc collapse_gated_subtrees {max_sinks max_span} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_clock_root[./]} [$inst getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        lassign [buffered_subtree $net] buffers sinks
        if {[llength $buffers] == 0 || [llength $sinks] > $max_sinks} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [iterm_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        lassign [instance_center $inst] x y
        lappend xs $x
        lappend ys $y
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span > $max_span} {
            continue
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        set outputs {}
        foreach buffer $buffers {
            set output [$buffer getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend outputs [[$output getNet] getName]
            }
        }
        set outputs [lsort -unique $outputs]
        foreach buffer [lsort -unique $buffers] {
            odb::dbInst_destroy $buffer
        }
        foreach name $outputs {
            set output [[ord::get_db_block] findNet $name]
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        incr count
    }
    puts "gates driving their sinks straight: $count"
}

# Late rise arrival of every sink in one scene, keyed by the database pin's name.
proc sink_arrival_table {scene} {
    set table [dict create]
    foreach entry [clock_sink_arrivals $scene] {
        lassign $entry name clock early late db_name
        dict set table $db_name $late
    }
    return $table
}

proc iterm_full_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Smallest delay that every sink below a tree cell still needs to reach the target, in ps.
# Sinks without an arrival (the root counter) ask for nothing.
proc needed_delay {net arrivals target needs} {
    upvar $needs need
    set least ""
    foreach iterm [net_input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_tree_cell $inst] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            set value [needed_delay [[$inst getFirstOutput] getNet] $arrivals $target need]
            dict set need [$inst getName] $value
        } else {
            set name [iterm_full_name $iterm]
            if {![dict exists $arrivals $name]} {
                continue
            }
            set value [expr {$target - [dict get $arrivals $name]}]
        }
        if {$value ne "" && ($least eq "" || $value < $least)} {
            set least $value
        }
    }
    return $least
}

# Delay cells go in front of each tree cell whose whole subtree is early by more than the step,
# highest in the tree first, so that a branch gets its delay once. The step is a measured
# delay of one cell and is refined by a second round.
proc insert_clock_delay {net above needs step delay_master count_name} {
    upvar $count_name count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_master]
    foreach iterm [net_input_loads $net] {
        set inst [$iterm getInst]
        if {![dict exists $needs [$inst getName]]} {
            continue
        }
        set need [dict get $needs [$inst getName]]
        if {$need eq ""} {
            continue
        }
        set cells [expr {int(floor(($need - $above) * $::balance_fraction / $step))}]
        set driven $net
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set name clock_delay_[incr count]
            lappend ::balance_cells $name
            set cell [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [lindex [signal_inputs $cell] 0] connect $driven
            [$cell getFirstOutput] connect $output
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set driven $output
        }
        if {$cells > 0} {
            $iterm disconnect
            $iterm connect $driven
        }
        insert_clock_delay [[$inst getFirstOutput] getNet] [expr {$above + $cells * $step}] $needs $step $delay_master count
    }
}

# Each round measures every sink, sets the target at the latest one, and delays the early
# branches. Nothing is ever made faster, so the target is the slowest branch of the trees.
# Delay goes only below the tree heads: a later clock at a divider gate would let it take the
# counter's next enable.
proc balance_clock_arrivals {scene rounds tolerance step delay_master} {
    set root [root_mux_net]
    set count 0
    set ::balance_cells {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        if {[llength $::balance_cells] > 0} {
            set step [measured_cell_delay $::balance_cells]
            puts [format "balance round %d: one delay cell takes %.1f ps" $round $step]
        }
        # The first round takes most of the delay on the estimated step, the later rounds the rest
        set ::balance_fraction [expr {$round == 1 ? 0.7 : 1.0}]
        set arrivals [sink_arrival_table $scene]
        foreach iterm [net_input_loads $root] {
            if {![is_clock_tree_cell [$iterm getInst]]} {
                dict unset arrivals [iterm_full_name $iterm]
            }
        }
        set values [dict values $arrivals]
        set target [tcl::mathfunc::max {*}$values]
        set low [tcl::mathfunc::min {*}$values]
        puts [format "balance round %d: sinks %d, %.1f to %.1f ps" $round [llength $values] $low $target]
        set needs [dict create]
        needed_delay $root $arrivals [expr {$target - $tolerance}] needs
        set before $count
        foreach head [clock_tree_heads] {
            insert_clock_delay [[$head getFirstOutput] getNet] 0 $needs $step $delay_master count
        }
        puts "balance round $round: delay cells added [expr {$count - $before}]"
        if {$count == $before} {
            break
        }
        detailed_placement
    }
}

# Mean rise delay of the inserted delay cells, from input to output, in ps.
proc measured_cell_delay {names} {
    set total 0.0
    set count 0
    foreach name [lrange $names 0 199] {
        set input [get_property [get_pins $name/A] arrival_max_rise]
        set output [get_property [get_pins $name/Y] arrival_max_rise]
        if {$input eq "" || $output eq ""} {
            continue
        }
        set total [expr {$total + $output - $input}]
        incr count
    }
    if {$count == 0} {
        error "no timed delay cell among [llength $names]"
    }
    return [expr {$total / $count}]
}

# HOLD REPAIR
# repair_timing -hold recomputes required times after every buffer, which at this size ran
# half an hour without a single row of progress. These procs read every slack once a round,
# then put chains of delay cells in front of the failing endpoints in one go, and measure
# what a cell gained before the next round.
# Endpoints that an input port reaches are held to the margin plus port_extra. The flow times
# the functional mode only, whose port budgets count from clk_1g's mean arrival; the shift
# mode counts the same ports from the mean over all three trees, which lies later by up to
# the skew between the trees. ::hold_extra keeps each endpoint's added need.
proc hold_endpoints {margin {port_extra 0}} {
    set slacks [dict create]
    set ::hold_extra [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {$port_extra > 0} {
        foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $port_extra}]] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
            dict set ::hold_extra $name $port_extra
        }
    }
    return $slacks
}

proc finite_slack {value} {
    if {![string is double -strict $value] || $value > 1e6} {
        return 1e6
    }
    return $value
}

# An earlier stage's cells keep their names, so each name is the next free one.
proc insert_delay_chain {iterm master cells prefix count_name} {
    upvar $count_name count
    set block [ord::get_db_block]
    set driven [$iterm getNet]
    lassign [iterm_location $iterm] x y
    for {set index 0} {$index < $cells} {incr index} {
        incr count
        set name ${prefix}_[incr ::delay_cell_index]
        while {[$block findInst $name] ne "NULL"} {
            set name ${prefix}_[incr ::delay_cell_index]
        }
        set cell [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [lindex [signal_inputs $cell] 0] connect $driven
        [$cell getFirstOutput] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set driven $output
    }
    $iterm disconnect
    $iterm connect $driven
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Each round reads the hold and setup slack of every endpoint under the margin, then gives each
# one enough cells for its need, as far as its setup slack above the reserve allows. Ports and
# pins that belong to no cell are left to the report. The first round puts one cell on each endpoint to measure the gain.
proc repair_hold_by_delay {estimate margin reserve master_name rounds {port_extra 0}} {
    set master [[ord::get_db] findMaster $master_name]
    set ::delay_cell_index 0
    set count 0
    set gain ""
    set cost ""
    set previous [dict create]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        {*}$estimate
        set slacks [hold_endpoints $margin $port_extra]

        # GAIN AND COST OF ONE CELL
        set gains {}
        set costs {}
        dict for {name entry} $previous {
            lassign $entry cells hold setup
            set pin [get_pins $name]
            lappend gains [expr {([finite_slack [get_property $pin slack_min]] - $hold) / $cells}]
            lappend costs [expr {($setup - [finite_slack [get_property $pin slack_max]]) / $cells}]
        }
        if {[llength $gains] > 0} {
            set gain [expr {max(1.0, [median $gains])}]
            set cost [expr {max($gain, [median $costs])}]
            puts [format "hold round %d: one cell gains %.1f ps of hold and costs %.1f ps of setup" $round $gain $cost]
        }
        puts "hold round $round: [dict size $slacks] endpoints under $margin ps\
              ([dict size $::hold_extra] reached from ports, held to [expr {$margin + $port_extra}] ps)"
        if {[dict size $slacks] == 0 || $round > $rounds} {
            break
        }

        # SLACKS BEFORE ANY EDIT
        set plan {}
        set ports {}
        set tight 0
        dict for {name slack} $slacks {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] eq "NULL"} {
                lappend ports $name
                continue
            }
            set setup [finite_slack [get_property $pin slack_max]]
            set extra [expr {[dict exists $::hold_extra $name] ? [dict get $::hold_extra $name] : 0}]
            set need [expr {$margin + $extra - $slack}]
            if {$gain eq ""} {
                set cells 1
                set room [expr {$setup - $reserve > 2 * $need ? 1 : 0}]
            } else {
                set cells [expr {int(ceil($need / $gain))}]
                set room [expr {int(floor(($setup - $reserve) / $cost))}]
            }
            set cells [expr {min($cells, $room)}]
            if {$cells <= 0} {
                incr tight
                continue
            }
            lappend plan [list $name $cells $slack $setup]
        }

        # EDITS
        set previous [dict create]
        set before $count
        foreach entry $plan {
            lassign $entry name cells slack setup
            insert_delay_chain [sta::sta_to_db_pin [get_pins $name]] $master $cells hold_delay count
            dict set previous $name [list $cells $slack $setup]
        }
        puts "hold round $round: [expr {$count - $before}] cells on [llength $plan] endpoints,\
              $tight without setup room, [llength $ports] ports or pins of no cell"
        foreach name [lrange $ports 0 19] {
            puts "  left: $name"
        }
        detailed_placement
    }
    puts "hold cells added: $count"
}
