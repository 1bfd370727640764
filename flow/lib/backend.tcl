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

# MACRO CLOCK PINS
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

proc iterm_location {iterm} {
    set average [$iterm getAvgXY]
    if {[lindex $average 0]} {
        return [lrange $average 1 2]
    }
    return [instance_center [$iterm getInst]]
}

# CLOCK ARRIVALS
# Rise arrivals of the clock at each sink in one scene, as {pin clock early late} in ps. A
# path's tag names its scene, so one session with both corners can still report the slow one.
# A session with one corner loaded names its only scene "default", and its paths are taken too.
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
                    if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> tag_scene tag_clock] || ($tag_scene ne $scene && $tag_scene ne "default")} {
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

# CLOCK TREE CELLS
proc net_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock gates get a stronger and faster master. The wrapper's ICGx1 is too weak to drive its
# buffer level.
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

proc iterm_full_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# HOLD REPAIR
# repair_timing -hold recomputes required times after every buffer, which at this size ran
# half an hour without a single row of progress. These procs read every slack once a round,
# then put chains of hold cells in front of the failing endpoints in one go, and measure
# what the cells gained before the next round.
# Each repair session holds one corner of the functional mode, or the shift mode, because with
# both corners in one mode the divided clocks take FF's early and SS's late source latency at
# either corner (runs/two_corner.rst). A session without the SS corner takes each endpoint's
# setup slack at SS from the file that the session before it wrote, less the SS delay of the
# cells that it adds there.
# port_extras pairs a port pattern with an extra margin: endpoints that those ports reach are
# held to the margin plus the largest extra of the patterns that reach them, and ::hold_extra
# keeps each one's added need.
proc hold_endpoints {margin {port_extras {}}} {
    set slacks [dict create]
    set ::hold_extra [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    foreach {pattern extra} $port_extras {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "hold_endpoints: no port matches $pattern"
        }
        foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $extra}]] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
            if {![dict exists $::hold_extra $name] || $extra > [dict get $::hold_extra $name]} {
                dict set ::hold_extra $name $extra
            }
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

# SETUP SLACK AT SS
# One line an endpoint: pin name and setup slack in ps. Endpoints above the limit are left out
# and read as unlimited.
proc write_setup_slacks {file {limit 500}} {
    set channel [open $file w]
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        puts $channel "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
        incr count
    }
    close $channel
    puts "setup slacks written: $count endpoints under $limit ps, $file"
}

proc read_setup_slacks {file} {
    set slacks [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "unreadable line in $file: $line"
        }
        dict set slacks {*}$line
    }
    close $channel
    return $slacks
}

# An earlier stage's cells keep their names, so each name is the next free one.
proc insert_delay_chain {iterm masters prefix count_name} {
    upvar $count_name count
    set block [ord::get_db_block]
    set db [ord::get_db]
    set driven [$iterm getNet]
    lassign [iterm_location $iterm] x y
    foreach master $masters {
        incr count
        set name ${prefix}_[incr ::delay_cell_index]
        while {[$block findInst $name] ne "NULL"} {
            set name ${prefix}_[incr ::delay_cell_index]
        }
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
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

# The fewest cells that cover a need: the largest cell while the need exceeds it, then the
# smallest that covers the rest. gains is a list of master and gain pairs, smallest first.
proc hold_chain {need gains} {
    set chain {}
    lassign [lindex $gains end] largest largest_gain
    while {$need > $largest_gain} {
        lappend chain $largest
        set need [expr {$need - $largest_gain}]
    }
    foreach entry $gains {
        lassign $entry master gain
        if {$gain >= $need} {
            lappend chain $master
            break
        }
    }
    return $chain
}

proc chain_sum {chain values} {
    set sum 0.0
    foreach master $chain {
        set sum [expr {$sum + [dict get $values $master]}]
    }
    return $sum
}

# The hold cell that drives a pin directly, or an empty string
proc driving_hold_cell {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    set cell [[$net getFirstOutput] getInst]
    return [expr {[string match hold_delay_* [$cell getName]] ? $cell : ""}]
}

proc master_area {master} {
    return [get_property [lindex [get_lib_cells */$master] 0] area]
}

# Each round reads the hold slack of every endpoint under the margin and covers its need, as
# far as its setup slack at SS above the reserve allows. Where a hold cell already drives the
# endpoint, that cell is first swapped for a larger one, and new cells cover only what the
# largest cannot. The gains are the Liberty figures at first, scaled after each round by the
# median of gained over planned hold. With setup_file, the SS setup slack comes from that file
# and is written back less the SS delay of the new cells, otherwise from this session, which
# must then hold SS. Ports and pins that belong to no cell are left to the report.
proc repair_hold {estimate margin port_extras reserve rounds prefix gains costs {setup_file ""}} {
    set db [ord::get_db]
    set ::delay_cell_index 0
    set count 0
    set swaps 0
    set area 0.0
    set scale 1.0
    set setup_slacks [expr {$setup_file eq "" ? "" : [read_setup_slacks $setup_file]}]
    set previous [dict create]
    set sorted [lsort -real -index 1 [lmap {master gain} $gains {list $master $gain}]]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        {*}$estimate
        set slacks [hold_endpoints $margin $port_extras]

        # GAIN OF THE LAST ROUND
        set ratios {}
        dict for {name entry} $previous {
            lassign $entry planned hold
            set now [finite_slack [get_property [get_pins $name] slack_min]]
            lappend ratios [expr {($now - $hold) / $planned}]
        }
        if {[llength $ratios] > 0} {
            set scale [expr {min(1.5, max(0.5, $scale * [median $ratios]))}]
            puts [format "hold round %d: cells gained %.2f of the planned hold, gains scaled by %.2f" \
                      $round [median $ratios] $scale]
        }
        puts "hold round $round: [dict size $slacks] endpoints under $margin ps\
              ([dict size $::hold_extra] reached from ports, held the more by [join $port_extras " "] ps)"
        if {[dict size $slacks] == 0 || $round > $rounds} {
            break
        }
        set scaled [lmap entry $sorted {list [lindex $entry 0] [expr {[lindex $entry 1] * $scale}]}]
        set scaled_gains [dict create {*}[join $scaled]]
        lassign [lindex $scaled end] largest largest_gain

        # PLAN
        set plan {}
        set ports {}
        set tight 0
        dict for {name slack} $slacks {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] eq "NULL"} {
                lappend ports $name
                continue
            }
            if {$setup_file eq ""} {
                set setup [finite_slack [get_property $pin slack_max]]
            } elseif {[dict exists $setup_slacks $name]} {
                set setup [dict get $setup_slacks $name]
            } else {
                set setup 1e6
            }
            set room [expr {$setup - $reserve}]
            set extra [expr {[dict exists $::hold_extra $name] ? [dict get $::hold_extra $name] : 0}]
            set need [expr {$margin + $extra - $slack}]

            # A larger master for the cell that drives the endpoint
            set cell [driving_hold_cell [sta::sta_to_db_pin $pin]]
            set swap ""
            set planned 0.0
            if {$cell ne "" && [dict exists $scaled_gains [[$cell getMaster] getName]]} {
                set current [[$cell getMaster] getName]
                set current_gain [dict get $scaled_gains $current]
                foreach entry $scaled {
                    lassign $entry master gain
                    if {$gain > $current_gain && ($gain - $current_gain >= $need || $master eq $largest)} {
                        set extra [expr {[dict get $costs $master] - [dict get $costs $current]}]
                        if {$extra <= $room} {
                            set swap $master
                            set room [expr {$room - $extra}]
                            set need [expr {$need - ($gain - $current_gain)}]
                            set planned [expr {$gain - $current_gain}]
                        }
                        break
                    }
                }
            }

            set chain [expr {$need > 0 ? [hold_chain $need $scaled] : {}}]
            while {[llength $chain] > 0 && [chain_sum $chain $costs] > $room} {
                set chain [lrange $chain 0 end-1]
            }
            if {$swap eq "" && [llength $chain] == 0} {
                incr tight
                continue
            }
            set planned [expr {$planned + [chain_sum $chain $scaled_gains]}]
            lappend plan [list $name $cell $swap $chain $planned $slack [expr {$setup - $reserve - $room}]]
        }

        # EDITS
        set previous [dict create]
        set before $count
        set swaps_before $swaps
        foreach entry $plan {
            lassign $entry name cell swap chain planned slack spent
            if {$swap ne ""} {
                set area [expr {$area + [master_area $swap] - [master_area [[$cell getMaster] getName]]}]
                $cell swapMaster [$db findMaster $swap]
                incr swaps
            }
            if {[llength $chain] > 0} {
                insert_delay_chain [sta::sta_to_db_pin [get_pins $name]] $chain $prefix count
            }
            foreach master $chain {
                set area [expr {$area + [master_area $master]}]
            }
            dict set previous $name [list $planned $slack]
            if {$setup_file ne "" && [dict exists $setup_slacks $name]} {
                dict set setup_slacks $name [expr {[dict get $setup_slacks $name] - $spent - [chain_sum $chain $costs]}]
            }
        }
        puts "hold round $round: [expr {$count - $before}] cells and [expr {$swaps - $swaps_before}] larger masters\
              on [llength $plan] endpoints, $tight without setup room, [llength $ports] ports or pins of no cell"
        foreach name [lrange $ports 0 19] {
            puts "  left: $name"
        }
        detailed_placement
    }
    if {$setup_file ne ""} {
        set channel [open $setup_file w]
        dict for {name slack} $setup_slacks {
            puts $channel "$name $slack"
        }
        close $channel
    }
    puts [format "hold cells added: %d, larger masters: %d, area added: %.1f um2" $count $swaps $area]
}

# HOLD CELLS THAT COST TOO MUCH SETUP
# Repair plans with each cell's nominal setup cost, and at macro data pins a cell costs more:
# after global routing of the clock tree database of 1eba415, one HB4 cell of 137.6 ps at SS in
# front of a deskew RAM's read enable took clk_d2 from -8 to -64 ps on 26 endpoints. Each pass
# reads the setup slack of every endpoint below the floor, and where the endpoint is driven by
# a hold cell, swaps that cell for the next smaller one, or takes it out once it is the
# smallest. Hold at those endpoints is then left to the reports.
proc trim_hold_cells {estimate floor passes} {
    global hold_cells
    set db [ord::get_db]
    set smaller [lreverse [lsort $hold_cells]]   ;# HB4 first, HB1 last
    for {set pass 1} {$pass <= $passes} {incr pass} {
        {*}$estimate
        set swapped 0
        set removed 0
        set endpoints 0
        foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $floor] {
            set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
            if {$iterm eq "NULL"} {
                continue
            }
            incr endpoints
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {![string match hold_delay_* [$cell getName]]} {
                continue
            }
            set index [lsearch -exact $smaller [[$cell getMaster] getName]]
            if {$index < 0} {
                continue
            }
            if {$index < [llength $smaller] - 1} {
                $cell swapMaster [$db findMaster [lindex $smaller [expr {$index + 1}]]]
                incr swapped
            } else {
                set input [[lindex [signal_inputs $cell] 0] getNet]
                foreach load [net_input_loads $net] {
                    $load disconnect
                    $load connect $input
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                incr removed
            }
        }
        puts "hold trim pass $pass: $endpoints endpoints under $floor ps of setup,\
              $swapped hold cells made smaller, $removed taken out"
        if {$swapped + $removed == 0} {
            return
        }
    }
    {*}$estimate
}

# CLOCK TRUNKS
# Each clock leaves its head on a trunk of one shape: a spine from the root to the core centre,
# then an H-tree whose leaves are the taps. Every tap of every clock sees the same buffer count
# and wire length, so the trunks add no skew of their own.

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A cell centred on a point, on the row below it, moved sideways out of any macro
proc place_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    foreach macro [clock_macro_boxes] {
        lassign $macro low_x low_y high_x high_y
        if {$x + $width > $low_x && $x < $high_x && $y + $height > $low_y && $y < $high_y} {
            if {$x + $width / 2 - $low_x < $high_x - $x - $width / 2 && $low_x - $width > [$core xMin]} {
                set x [expr {$low_x - $width}]
            } else {
                set x $high_x
            }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Macro outlines with their halo, in database units
proc clock_macro_boxes {} {
    global macro_halo
    if {[info exists ::clock_macro_box_cache]} {
        return $::clock_macro_box_cache
    }
    set halo [dbu $macro_halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set ::clock_macro_box_cache $boxes
    return $boxes
}

proc clock_buffer {name master_name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [lindex [signal_inputs $inst] 0] connect $input_net
    set output [new_clock_net ${name}_out]
    [$inst getFirstOutput] connect $output
    place_clock_cell $inst $x $y
    return $output
}

# Leaf points of the H-tree over the core, in the order of their branch paths
proc trunk_leaves {splits} {
    set core [[ord::get_db_block] getCoreArea]
    set boxes [list [list "" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    foreach axis $splits {
        set next {}
        foreach box $boxes {
            lassign $box path low_x low_y high_x high_y
            if {$axis eq "x"} {
                set middle [expr {($low_x + $high_x) / 2}]
                lappend next [list ${path}0 $low_x $low_y $middle $high_y] [list ${path}1 $middle $low_y $high_x $high_y]
            } else {
                set middle [expr {($low_y + $high_y) / 2}]
                lappend next [list ${path}0 $low_x $low_y $high_x $middle] [list ${path}1 $low_x $middle $high_x $high_y]
            }
        }
        set boxes $next
    }
    return [lmap box $boxes {
        lassign $box path low_x low_y high_x high_y
        list $path [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]
    }]
}

# Each branch of the H-tree starts at a buffer of its own at the branch point, so a buffer
# drives one straight leg and the loads of one fork stay equal whichever branches are in use.
# The last fork is not buffered: its legs run to a tap buffer at the centre of each tap, so the
# tap's local load does not sit behind a leg. Forks at depths not in trunk_leg_depths are
# branch points of their parent's net. Branches that lead to no used tap are left out.
# Returns {path net} for the used taps.
proc trunk_branches {prefix box depth path input_net splits used master offset} {
    lassign $box low_x low_y high_x high_y
    set x [expr {($low_x + $high_x) / 2}]
    set y [expr {($low_y + $high_y) / 2}]
    if {$depth == [llength $splits]} {
        set tap [clock_buffer ${prefix}_$path $master $input_net [expr {$x + $offset}] $y]
        lappend ::clock_trunk_nets $tap
        return [list [list $path $tap]]
    }
    if {[lindex $splits $depth] eq "x"} {
        set middle [expr {($low_x + $high_x) / 2}]
        set halves [list [list $low_x $low_y $middle $high_y] [list $middle $low_y $high_x $high_y]]
    } else {
        set middle [expr {($low_y + $high_y) / 2}]
        set halves [list [list $low_x $low_y $high_x $middle] [list $low_x $middle $high_x $high_y]]
    }
    set taps {}
    foreach half $halves side {0 1} {
        if {[lsearch -glob $used $path$side*] < 0} {
            continue
        }
        set net $input_net
        if {$depth in $::trunk_leg_depths} {
            set net [clock_buffer ${prefix}_$path${side}_leg $master $input_net [expr {$x + $offset}] $y]
            lappend ::clock_trunk_nets $net
        }
        lappend taps {*}[trunk_branches $prefix $half [expr {$depth + 1}] $path$side $net $splits $used $master $offset]
    }
    return $taps
}

# The head drives the first spine segment itself. Spine buffers split the way from the head to
# the core centre into equal segments, and the H-tree starts at the centre.
proc build_clock_trunk {prefix head splits used segments master offset} {
    set core [[ord::get_db_block] getCoreArea]
    set net [[$head getFirstOutput] getNet]
    set loads [net_input_loads $net]
    lassign [instance_center $head] head_x head_y
    set center_x [expr {([$core xMin] + [$core xMax]) / 2 + $offset}]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set spine_net [new_clock_net ${prefix}_spine0]
    lappend ::clock_trunk_nets $spine_net
    [$head getFirstOutput] disconnect
    [$head getFirstOutput] connect $spine_net
    set driven $spine_net
    for {set index 1} {$index < $segments} {incr index} {
        set y [expr {$head_y + ($center_y - $head_y) * $index / $segments}]
        set driven [clock_buffer ${prefix}_spine$index $master $driven $center_x $y]
        lappend ::clock_trunk_nets $driven
    }
    set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set taps [trunk_branches $prefix $box 0 "" $driven $splits $used $master $offset]
    # the head's old net keeps its loads until they are handed to their taps
    [$head getFirstOutput] disconnect
    [$head getFirstOutput] connect $net
    set ::trunk_entry([$head getName]) $spine_net
    puts "trunk $prefix from [$head getName]: [llength $taps] taps"
    return $taps
}

# LOCAL GROUPS
# A group is a gate with its sinks, or the sinks straight on the head net. Sinks are {iterm x y}.
proc clock_sink_points {net} {
    set points {}
    foreach iterm [net_input_loads $net] {
        lassign [iterm_location $iterm] x y
        lappend points [list $iterm $x $y]
    }
    return $points
}

proc nearest_tap {x y taps} {
    set best ""
    set index 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
        incr index
    }
    return [lindex $best 1]
}

proc points_center {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc points_span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits points into ceil(n / size) clusters of near-equal count, by halving along the longer side
proc bisect_points {points size} {
    set count [llength $points]
    set parts [expr {($count + $size - 1) / $size}]
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set first [expr {$parts / 2}]
    set cut [expr {($count * $first + $parts / 2) / $parts}]
    return [concat [bisect_points [lrange $sorted 0 [expr {$cut - 1}]] [expr {($cut + $first - 1) / $first}]] \
                   [bisect_points [lrange $sorted $cut end] [expr {($count - $cut + $parts - $first - 1) / ($parts - $first)}]]]
}

# Sinks of one clock, split by tap: {tap gate points}, where gate is the original gate or "" for
# the sinks on the head net. A compact gated group stays whole on the tap nearest its centre.
proc clock_tap_parts {head taps compact_span} {
    set parts {}
    set head_net [[$head getFirstOutput] getNet]
    set free {}
    foreach iterm [net_input_loads $head_net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set points [clock_sink_points [[$inst getFirstOutput] getNet]]
            if {[llength $points] == 0} {
                continue
            }
            if {[points_span $points] <= [dbu $compact_span]} {
                set tap [nearest_tap {*}[points_center $points] $taps]
                lappend parts [list $tap $inst $points]
                continue
            }
            set split [dict create]
            foreach point $points {
                dict lappend split [nearest_tap [lindex $point 1] [lindex $point 2] $taps] $point
            }
            dict for {tap subset} $split {
                lappend parts [list $tap $inst $subset]
            }
        } else {
            lassign [iterm_location $iterm] x y
            dict lappend free [nearest_tap $x $y $taps] [list $iterm $x $y]
        }
    }
    dict for {tap subset} $free {
        lappend parts [list $tap "" $subset]
    }
    return $parts
}

# GATES AND THE BUFFER LEVEL
# Every part gets gates of its own on its tap net, each driving at most max_buffers leaf buffers
# of at most fanout sinks. A macro clock pin gets a leaf buffer of its own. Sinks on the head net
# get gates with the enable tied high, so that every sink sits behind the same cells.
proc tie_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst getFirstOutput] connect $net
    place_clock_cell $inst $x $y
    return $net
}

# The first copy of a gate is the gate itself, moved onto its tap and kept under its own name
proc local_gate {original name tap_net x y} {
    global clock_gate_master tie_high_cell tie_low_cell
    set block [ord::get_db_block]
    if {$original ne "" && ![dict exists $::reused_gates [$original getName]]} {
        dict set ::reused_gates [$original getName] 1
        [$original findITerm CLK] disconnect
        [$original findITerm CLK] connect $tap_net
        place_clock_cell $original $x $y
        return [[$original findITerm GCLK] getNet]
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_master] $name]
    if {$original ne ""} {
        foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
        }
    } else {
        [$gate findITerm ENA] connect [tie_cell $tie_high_cell ${name}_enable $x $y]
        [$gate findITerm SE] connect [tie_cell $tie_low_cell ${name}_test $x $y]
    }
    [$gate findITerm CLK] connect $tap_net
    set output [new_clock_net ${name}_out]
    [$gate findITerm GCLK] connect $output
    place_clock_cell $gate $x $y
    return $output
}

proc build_tap_part {prefix tap_net original points} {
    global leaf_fanout gate_max_buffers leaf_buffer macro_leaf_buffer
    set macros {}
    set registers {}
    foreach point $points {
        if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
            lappend macros [list $point]
        } else {
            lappend registers $point
        }
    }
    set groups [lmap macro $macros {list [list $macro {*}[points_center $macro]]}]
    if {[llength $registers] > 0} {
        set clusters [bisect_points $registers $leaf_fanout]
        set gates [expr {([llength $clusters] + $gate_max_buffers - 1) / $gate_max_buffers}]
        set centers [lmap cluster $clusters {list $cluster {*}[points_center $cluster]}]
        lappend groups {*}[bisect_points $centers [expr {([llength $clusters] + $gates - 1) / $gates}]]
    }
    set index 0
    foreach group $groups {
        set name ${prefix}_gate$index
        set net [local_gate $original $name $tap_net {*}[points_center $group]]
        set leaf_index 0
        foreach entry $group {
            lassign $entry cluster x y
            set master [expr {[llength $cluster] == 1 && [[[[lindex $cluster 0 0] getInst] getMaster] isBlock]
                              ? $macro_leaf_buffer : $leaf_buffer}]
            set leaf [clock_buffer ${name}_leaf$leaf_index $master $net $x $y]
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr leaf_index
        }
        incr index
    }
    return $index
}

# TAP DRIVERS
# A tap drives its gates through one level of buffers, each driving a compact group of at most
# tap_group gates. Every tap has the level, so every gate is equally deep below its tap. Where a
# tap has more than tap_fanout drivers, its buffer gets twins, each driving a share of them. A
# twin hangs on a leg buffer of its own beside the depth-2 leg buffer, on the depth-1 leg, so
# the fork at the tap keeps the inputs of a light tap and the path keeps its number of stages.
proc build_tap_drivers {tap_net} {
    global tap_group tap_fanout tap_driver
    set tap_buffer [driver_inst $tap_net]
    set index 0
    foreach group [bisect_points [clock_sink_points $tap_net] $tap_group] {
        set net [clock_buffer [$tap_net getName]_drive$index $tap_driver $tap_net {*}[points_center $group]]
        lappend ::clock_trunk_nets $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr index
    }
    set fork [[lindex [signal_inputs $tap_buffer] 0] getNet]
    set leg_buffer [driver_inst $fork]
    if {![string match BUF* [[$leg_buffer getMaster] getName]]} {
        error "tap [$tap_net getName] is not fed by a leg buffer"
    }
    set leg [[lindex [signal_inputs $leg_buffer] 0] getNet]
    set twin 0
    foreach group [lrange [bisect_points [clock_sink_points $tap_net] $tap_fanout] 1 end] {
        incr twin
        set twin_leg [clock_buffer [$tap_buffer getName]_twin${twin}_leg [[$leg_buffer getMaster] getName] $leg \
                          {*}[instance_center $leg_buffer]]
        set net [clock_buffer [$tap_buffer getName]_twin$twin [[$tap_buffer getMaster] getName] $twin_leg \
                     {*}[instance_center $tap_buffer]]
        lappend ::clock_trunk_nets $twin_leg $net
        dict set ::clock_tap_names [$net getName] [dict get $::clock_tap_names [$tap_net getName]]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $index
}

# TWIN FORKS
# The twin legs of a quadrant first hang on its depth-1 leg, beside its two depth-2 legs, so a
# quadrant with many twins loaded that fork with up to 13 inputs against 2 on a quadrant without
# them (levels_scratch: 46.3 ps for the stage against 28 to 33 ps at global route, and the
# quadrant latest by 19 ps; design review row 27). Here they move onto twin forks: buffers of the
# depth-1 leg buffer's master at its place, on its input net, each driving at most twin_fork_fanout
# twin legs, split evenly. A path through a twin keeps its ten cells, and no depth-1 fork carries
# more than twin_fork_fanout inputs. The depth-0 legs gain one input a twin fork.
proc spread_twin_legs {prefix} {
    global twin_fork_fanout
    set block [ord::get_db_block]
    set forks 0
    set moved 0
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_\[01\]{2}_leg\$" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set leg_buffer [$block findInst $name]
        set leg [[$leg_buffer getFirstOutput] getNet]
        set twins {}
        foreach iterm [net_input_loads $leg] {
            if {[regexp {_twin[0-9]+_leg$} [[$iterm getInst] getName]]} {
                lassign [iterm_location $iterm] x y
                lappend twins [list $iterm $x $y]
            }
        }
        if {[llength $twins] == 0} {
            continue
        }
        set input [[lindex [signal_inputs $leg_buffer] 0] getNet]
        set index 0
        foreach group [bisect_points $twins $twin_fork_fanout] {
            set net [clock_buffer [$leg_buffer getName]_twinfork$index [[$leg_buffer getMaster] getName] $input \
                         {*}[instance_center $leg_buffer]]
            lappend ::clock_trunk_nets $net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            incr index
            incr forks
        }
    }
    puts "trunk $prefix: $moved twin legs on $forks twin forks"
}

# TRUNK ROUTING RULE
# The spine, legs, tap nets and tap-driver nets get twice the spacing on the trunk layers, at the
# layers' own width. Twice the width is not a legal width on M6 and M7: the deck forbids an even
# multiple of the minimum width (M6.W.3, M7.W.3) and the technology's width table allows 1, 5, 9,
# 13 and 17 times it. On the route of sign_a4f307b, 280 and 21 markers of those rules in 89 of
# 442 windows came from this rule at twice the width; the same route extracted at the layers'
# width read 77.1 ps of skew at SS against 76.4 ps (runs/sign_a4f307b.rst). Their layers are set
# for global routing (route_clock_trunks).
proc apply_clock_trunk_rule {} {
    global clock_trunk_rule clock_trunk_layers
    set range [join $clock_trunk_layers :]
    create_ndr -name $clock_trunk_rule -spacing [list $range *2]
    set rule [[ord::get_db_block] findNonDefaultRule $clock_trunk_rule]
    foreach net [lsort -unique $::clock_trunk_nets] {
        $net setNonDefaultRule $rule
    }
    puts "clock nets on rule $clock_trunk_rule: [llength [lsort -unique $::clock_trunk_nets]]"
}

# Builds every clock's trunk and its local gates and leaf buffers, and returns the tap nets.
# Taps are the leaves of one H-tree, so a tap of any clock has the same place and path.
proc build_clock_distribution {heads splits segments compact_span} {
    global trunk_buffer trunk_offset
    set tap_nets {}
    set ::clock_tap_names [dict create]
    set ::clock_trunk_nets {}
    set ::reused_gates [dict create]
    set leaves [trunk_leaves $splits]
    set points [lmap leaf $leaves {list "" [lindex $leaf 1] [lindex $leaf 2]}]
    set clock_index 0
    foreach head $heads {
        set prefix clock_trunk_[lindex {a b c d} $clock_index]
        set parts [clock_tap_parts $head $points $compact_span]
        set used [lsort -unique [lmap part $parts {lindex $leaves [lindex $part 0] 0}]]
        set offset [dbu [expr {$clock_index * $trunk_offset}]]
        set taps [build_clock_trunk $prefix $head $splits $used $segments $trunk_buffer $offset]
        set tap_of [dict create {*}[concat {*}$taps]]
        set count 0
        foreach part $parts {
            lassign $part tap original sinks
            set path [lindex $leaves $tap 0]
            set tap_net [dict get $tap_of $path]
            set gate_name [expr {$original eq "" ? "${prefix}_free" : [$original getName]}]
            incr count [build_tap_part ${gate_name}_t$path $tap_net $original $sinks]
            if {[$tap_net getName] ni $tap_nets} {
                lappend tap_nets [$tap_net getName]
            }
            dict set ::clock_tap_names [$tap_net getName] "[$head getName] $path"
        }
        # the head now drives the spine alone
        set old [[$head getFirstOutput] getNet]
        [$head getFirstOutput] disconnect
        [$head getFirstOutput] connect $::trunk_entry([$head getName])
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        set drivers 0
        foreach tap $taps {
            incr drivers [build_tap_drivers [lindex $tap 1]]
        }
        spread_twin_legs $prefix
        puts "clock [$head getName]: [llength $parts] parts on [llength $used] taps, $drivers tap drivers, $count local gates"
        incr clock_index
    }
    return $tap_nets
}

# TAP REPORT
# Latency of every sink and the slew at every local gate's output, grouped by tap and by gate,
# so that a spread is traced to its branch. A tap is a trunk leaf net; a sink's gate is the first
# clock gate above it.
proc pin_arrivals {pin scene} {
    get_property $pin arrival_max_rise
    set early ""
    set late ""
    foreach vertex [$pin vertices] {
        foreach min_max {min max} {
            set iterator [$vertex path_iterator rise $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                if {![regexp {^\S+ (\S+) } [$path tag] -> tag_scene] || ($tag_scene ne $scene && $tag_scene ne "default")} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e12}]
                if {$min_max eq "min"} {
                    set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
                } else {
                    set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
                }
            }
            $iterator finish
        }
    }
    return [list $early $late]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Gate and tap net above a sink's clock pin
proc sink_branch {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::clock_tap_names [$net getName]]} {
            return [list $gate [$net getName]]
        }
        set inst [driver_inst $net]
        if {$inst eq ""} {
            break
        }
        if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        }
    }
    return [list $gate ""]
}

# Tap nets by name, for the sessions after the clock-tree stage
proc find_clock_tap_names {} {
    set ::clock_tap_names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^(clock_trunk_[a-d])_([01]{4})(_twin[0-9]+)?_out$} [$net getName] -> prefix path]} {
            dict set ::clock_tap_names [$net getName] "$prefix $path"
        }
    }
}

proc report_clock_taps {stage scene} {
    global build
    if {![info exists ::clock_tap_names]} {
        find_clock_tap_names
    }
    set taps [dict create]
    set gates [dict create]
    set sink_lines [list "" "SINKS" [format "%-24s %9s %9s  %-50s %s" tap "min ps" "max ps" gate sink]]
    foreach entry [clock_sink_arrivals $scene] {
        lassign $entry name clock early late
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        lassign [sink_branch $iterm] gate tap
        if {$tap eq ""} {
            lappend sink_lines [format "%-24s %9.1f %9.1f  %-50s %s" none $early $late - $name]
            continue
        }
        lappend sink_lines [format "%-24s %9.1f %9.1f  %-50s %s" $tap $early $late \
            [expr {$gate eq "" ? "-" : [$gate getName]}] $name]
        dict lappend taps $tap [list $early $late]
        if {$gate ne ""} {
            dict lappend gates [$gate getName] [list $early $late $tap]
        }
    }
    set lines [list "TAPS" [format "%-24s %-30s %6s %6s %9s %9s %9s %9s" tap clock gates sinks "tap ps" "min ps" "max ps" "spread"]]
    dict for {tap members} $taps {
        set tap_net [[ord::get_db_block] findNet $tap]
        set driver [driver_inst $tap_net]
        lassign [pin_arrivals [get_pins [$driver getName]/Y] $scene] tap_early tap_late
        set gate_count [llength [lsort -unique [lmap iterm [net_input_loads $tap_net] {$iterm getInst}]]]
        set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
        set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
        lappend lines [format "%-24s %-30s %6d %6d %9.1f %9.1f %9.1f %9.1f" $tap [lindex [dict get $::clock_tap_names $tap] 0] \
            $gate_count [llength $members] $tap_late $low $high [expr {$high - $low}]]
    }
    lappend lines "" "GATES" [format "%-24s %6s %6s %9s %9s %9s %9s %9s  %s" tap leaves sinks "clk ps" "gclk ps" "slew ps" "min ps" "max ps" gate]
    set rows {}
    dict for {name members} $gates {
        set gate [[ord::get_db_block] findInst $name]
        lassign [pin_arrivals [get_pins $name/CLK] $scene] clock_early clock_late
        lassign [pin_arrivals [get_pins $name/GCLK] $scene] gated_early gated_late
        set slew [get_property [get_pins $name/GCLK] slew_max_rise]
        set leaves [llength [net_input_loads [[$gate getFirstOutput] getNet]]]
        set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
        set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
        lappend rows [list $high [format "%-24s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" [lindex $members 0 2] $leaves \
            [llength $members] $clock_late $gated_late $slew $low $high $name]]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lappend lines [lindex $row 1]
    }
    file mkdir $build/reports
    set channel [open $build/reports/${stage}_taps.rpt w]
    puts $channel [join [concat $lines $sink_lines] \n]
    close $channel
    puts [join [lrange $lines 0 [expr {[dict size $taps] + 1}]] \n]
    puts "tap and gate report: $build/reports/${stage}_taps.rpt"
}

# BALANCE BY THRESHOLD VOLTAGE
# The SLVT, LVT and RVT flavours of a cell share one layout, so a clock cell moved to a slower
# flavour changes no placement and no route. An early branch is slowed this way, from the tree
# heads down, until its earliest sink reaches the floor, as long as its latest sink stays under
# the cap of its clock. It serves on a routed database as well as on placement estimates.
# clock_flavour_order (backend_setup.tcl) lists the flavours from the fastest.

# Clock cells under the tree heads, top first: {inst depth clock_head}
proc clock_tree_cells {} {
    set cells {}
    foreach head [clock_tree_heads] {
        set current [list $head]
        set depth 0
        while {[llength $current] > 0} {
            set next {}
            foreach inst $current {
                foreach iterm [net_input_loads [[$inst getFirstOutput] getNet]] {
                    set load [$iterm getInst]
                    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                        lappend next $load
                        lappend cells [list $load [expr {$depth + 1}] [$head getName]]
                    }
                }
            }
            set current $next
            incr depth
        }
    }
    return $cells
}

# Sink pins (register and macro clock pins) below every clock cell
proc clock_sinks_under {cells} {
    set below [dict create]
    foreach entry [lsort -integer -decreasing -index 1 $cells] {
        set inst [lindex $entry 0]
        set pins {}
        foreach iterm [net_input_loads [[$inst getFirstOutput] getNet]] {
            set load [$iterm getInst]
            if {[dict exists $below [$load getName]]} {
                lappend pins {*}[dict get $below [$load getName]]
            } elseif {![regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                lappend pins [get_pins [iterm_full_name $iterm]]
            }
        }
        dict set below [$inst getName] $pins
    }
    return $below
}

proc sink_window {pins} {
    set early ""
    set late ""
    foreach pin $pins {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {$min eq "" || $max eq ""} {
            continue
        }
        set early [expr {$early eq "" ? $min : min($early, $min)}]
        set late [expr {$late eq "" ? $max : max($late, $max)}]
    }
    return [list $early $late]
}

proc flavour_master {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem]} {
        return ""
    }
    set found [[ord::get_db] findMaster $stem$flavour]
    return [expr {$found eq "NULL" ? "" : "$stem$flavour"}]
}

# floor: ps that every sink's early arrival should reach. caps: dict from head instance name to
# the latest arrival allowed under that head. estimate: 1 where parasitics come from placement.
proc balance_clock_flavours {floor caps estimate {heads {}}} {
    global clock_flavour_order
    set cells [clock_tree_cells]
    if {[llength $heads] > 0} {
        set cells [lmap entry $cells {
            if {[lindex $entry 2] ni $heads} continue
            set entry
        }]
    }
    set below [clock_sinks_under $cells]
    set slowed 0
    set sped 0
    set steps 0
    foreach entry $cells {
        lassign $entry inst depth head
        set pins [dict get $below [$inst getName]]
        if {[llength $pins] == 0} {
            continue
        }
        lassign [sink_window $pins] early late
        if {$early eq ""} {
            continue
        }
        set cap [dict get $caps $head]
        set original [[$inst getMaster] getName]
        if {![regexp {_(SL|L|R)$} $original -> flavour]} {
            continue
        }
        # A cell slowed earlier (at the clock-tree stage) whose branch now ends over the cap goes
        # back towards the fastest flavour.
        if {$late > $cap} {
            set kept $original
            foreach faster [lreverse [lrange $clock_flavour_order 0 [expr {[lsearch $clock_flavour_order $flavour] - 1}]]] {
                set candidate [flavour_master $original $faster]
                if {$candidate eq ""} {
                    break
                }
                swap_flavour $inst $candidate $estimate
                set kept $candidate
                incr steps
                lassign [sink_window $pins] early late
                if {$late <= $cap} {
                    break
                }
            }
            if {$kept ne $original} {
                incr sped
                lappend ::clock_flavour_swaps [format "%-60s %-24s %-24s %6d %8.1f %8.1f" [$inst getName] $original $kept \
                    [llength $pins] $early $late]
            }
            continue
        }
        if {$early >= $floor} {
            continue
        }
        set kept $original
        foreach slower [lrange $clock_flavour_order [expr {[lsearch $clock_flavour_order $flavour] + 1}] end] {
            set candidate [flavour_master $original $slower]
            if {$candidate eq ""} {
                break
            }
            swap_flavour $inst $candidate $estimate
            lassign [sink_window $pins] early late
            if {$late > $cap} {
                swap_flavour $inst $kept $estimate
                break
            }
            set kept $candidate
            incr steps
            if {$early >= $floor} {
                break
            }
        }
        if {$kept ne $original} {
            incr slowed
            lassign [sink_window $pins] early late
            lappend ::clock_flavour_swaps [format "%-60s %-24s %-24s %6d %8.1f %8.1f" [$inst getName] $original $kept \
                [llength $pins] $early $late]
        }
    }
    puts "flavour balance: floor [format %.1f $floor] ps, [llength $cells] clock cells, $slowed slowed and $sped sped up\
          in $steps steps"
    return $slowed
}

# The lead tree (clk_1g, whose cap is the tightest) is balanced first. The other trees are
# raised no further than its earliest sink, since the skew cannot gain from it.
proc balance_clock_trees {limits target lead estimate} {
    set ::clock_flavour_swaps {}
    lassign [clock_flavour_limits $limits $target] floor caps
    balance_clock_flavours $floor $caps $estimate [list $lead]
    set cells [clock_tree_cells]
    set below [clock_sinks_under $cells]
    set pins {}
    foreach entry $cells {
        if {[lindex $entry 2] eq $lead && [lindex $entry 1] == 1} {
            lappend pins {*}[dict get $below [[lindex $entry 0] getName]]
        }
    }
    set lead_early [lindex [sink_window $pins] 0]
    set others [lmap head [clock_tree_heads] {
        if {[$head getName] eq $lead} continue
        $head getName
    }]
    set other_floor [expr {min($floor, $lead_early)}]
    puts [format "lead tree %s: earliest sink %.1f ps, floor for the others %.1f ps" $lead $lead_early $other_floor]
    balance_clock_flavours $other_floor $caps $estimate $others
    return [list $floor $other_floor]
}

# A one-corner SS session on a database and its parasitics, saved as the output stage, with the
# insertion and tap reports before and after (named after the output unless given) and the list
# of moved cells. With a windows file, the branch windows after the balance are written there.
proc clock_balance_stage {input parasitics output limits target {before ""} {after ""} {windows ""}} {
    global func_sdc build clock_lead_head
    if {$before eq ""} {
        set before ${output}_before
    }
    if {$after eq ""} {
        set after $output
    }
    read_stage $input SS
    free_tied_gate_enables
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $parasitics
    report_clock_insertion $before SS
    report_clock_taps $before SS
    lassign [balance_clock_trees $limits $target $clock_lead_head 0] floor other_floor
    report_clock_insertion $after SS
    report_clock_taps $after SS
    set channel [open $build/reports/${after}_swaps.rpt w]
    puts $channel "# Clock cells moved to another flavour at SS: cell, old master, new master, sinks below,\n# earliest\
        and latest sink below after the move (ps, with OCV). Floor [format %.1f $floor] ps on the lead tree,\
        [format %.1f $other_floor] ps on the others."
    puts $channel [join $::clock_flavour_swaps \n]
    close $channel
    if {$windows ne ""} {
        write_clock_windows $windows
    }
    restore_gate_enables
    save_stage $output
}

# The same in a one-corner FF session: the FF pass of the skew stage (balance_clock_fast_corner).
# Without a target it only reports, as the named stage at FF.
proc clock_fast_stage {input parasitics output limits ss_windows target ss_margin} {
    global func_sdc build
    read_stage $input FF
    free_tied_gate_enables
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $parasitics
    if {$target eq ""} {
        report_clock_insertion ${output}_FF FF
        report_clock_taps ${output}_FF FF
        restore_gate_enables
        return
    }
    report_clock_insertion ${output}_before FF
    report_clock_taps ${output}_before FF
    balance_clock_fast_corner $ss_windows $limits $target $ss_margin
    report_clock_insertion $output FF
    report_clock_taps $output FF
    set channel [open $build/reports/${output}_swaps.rpt w]
    puts $channel "# Clock cells moved to another flavour at FF: cell, old master, new master, sinks below,\n# earliest\
        and latest sink below after the move at FF, and the latest at SS as estimated (ps, with OCV)."
    puts $channel [join $::clock_flavour_swaps \n]
    close $channel
    restore_gate_enables
    save_stage $output
}

# Branch windows of every clock cell as they stand (ps, with OCV), one line a cell: name, early,
# late, head. The first line holds the latest sink of all. The FF pass of the skew stage reads
# the SS session's file to bound what a swap may add at SS.
proc write_clock_windows {file} {
    set cells [clock_tree_cells]
    set below [clock_sinks_under $cells]
    set channel [open $file w]
    set all_late 0
    set lines {}
    foreach entry $cells {
        lassign $entry inst depth head
        lassign [sink_window [dict get $below [$inst getName]]] early late
        if {$early eq ""} {
            continue
        }
        set all_late [expr {max($all_late, $late)}]
        lappend lines [format "%s %.3f %.3f %s" [$inst getName] $early $late $head]
    }
    puts $channel [format "all_late %.3f" $all_late]
    puts $channel [join $lines \n]
    close $channel
}

proc read_clock_windows {file} {
    set windows [dict create]
    set all_late ""
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^all_late (\S+)$} $line -> value]} {
            set all_late $value
        } elseif {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> name early late head]} {
            dict set windows $name [list $early $late $head]
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "clock windows $file: unparsed line '$line'"
        }
    }
    close $channel
    if {$all_late eq "" || [dict size $windows] == 0} {
        error "clock windows $file: no latest sink or no cells"
    }
    return [list $all_late $windows]
}

# The FF pass of the skew stage, in a one-corner FF session. The SS trim sees the sinks in their SS
# order; at FF cell delays shrink more than wire delays, so another branch can hold the earliest
# sink and the FF skew can exceed the SS one (levels_scratch: 76.7 ps at SS, 81.5 ps at FF). Cells
# whose branch starts earlier than the FF floor move to a slower flavour, each move bounded:
#   - the branch's latest sink at FF stays at or under the latest sink of all at FF;
#   - its latest sink at SS, estimated as the SS session's figure plus ratio times the FF change
#     (ratio = the branch's SS over FF insertion, times ss_margin), stays under the SS cap of its
#     tree and under the latest sink of all at SS, so the SS skew cannot grow from the top.
# The SS trim then runs again on the result, and corrects any estimate that was short.
proc balance_clock_fast_corner {ss_windows_file caps ff_target ss_margin} {
    global clock_flavour_order
    set ::clock_flavour_swaps {}
    lassign [read_clock_windows $ss_windows_file] ss_all_late ss_windows
    set cells [clock_tree_cells]
    set below [clock_sinks_under $cells]
    set all_pins {}
    foreach head [clock_tree_heads] {
        foreach entry $cells {
            if {[lindex $entry 2] eq [$head getName] && [lindex $entry 1] == 1} {
                lappend all_pins {*}[dict get $below [[lindex $entry 0] getName]]
            }
        }
    }
    lassign [sink_window $all_pins] ff_all_early ff_all_late
    set floor [expr {$ff_all_late - $ff_target}]
    puts [format "FF pass: sinks %.1f to %.1f ps at FF (%.1f ps), floor %.1f ps; latest sink at SS %.1f ps" \
        $ff_all_early $ff_all_late [expr {$ff_all_late - $ff_all_early}] $floor $ss_all_late]
    # FF latest of every branch before any move, the reference for the SS estimate
    set start [dict create]
    foreach entry $cells {
        set name [[lindex $entry 0] getName]
        lassign [sink_window [dict get $below $name]] early late
        if {$early ne ""} {
            dict set start $name $late
        }
    }
    set slowed 0
    set steps 0
    set unknown 0
    foreach entry $cells {
        lassign $entry inst depth head
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        if {![dict exists $ss_windows $name]} {
            incr unknown
            continue
        }
        set pins [dict get $below $name]
        lassign [sink_window $pins] early late
        if {$early >= $floor} {
            continue
        }
        lassign [dict get $ss_windows $name] ss_early ss_late
        set ff_start [dict get $start $name]
        set ratio [expr {$ss_margin * $ss_late / $ff_start}]
        set ss_bound [expr {min([dict get $caps $head], $ss_all_late)}]
        set original [[$inst getMaster] getName]
        if {![regexp {_(SL|L|R)$} $original -> flavour]} {
            continue
        }
        set kept $original
        set kept_ss $ss_late
        foreach slower [lrange $clock_flavour_order [expr {[lsearch $clock_flavour_order $flavour] + 1}] end] {
            set candidate [flavour_master $original $slower]
            if {$candidate eq ""} {
                break
            }
            swap_flavour $inst $candidate 0
            lassign [sink_window $pins] early late
            set ss_estimate [expr {$ss_late + $ratio * ($late - $ff_start)}]
            if {$late > $ff_all_late || $ss_estimate > $ss_bound} {
                swap_flavour $inst $kept 0
                break
            }
            set kept $candidate
            set kept_ss $ss_estimate
            incr steps
            if {$early >= $floor} {
                break
            }
        }
        if {$kept ne $original} {
            incr slowed
            lassign [sink_window $pins] early late
            lappend ::clock_flavour_swaps [format "%-60s %-24s %-24s %6d %8.1f %8.1f %8.1f" $name $original $kept \
                [llength $pins] $early $late $kept_ss]
        }
    }
    if {$unknown > 0} {
        error "FF pass: $unknown clock cells have no window in $ss_windows_file"
    }
    lassign [sink_window $all_pins] ff_all_early ff_all_late
    puts [format "FF pass: %d cells slowed in %d steps; sinks %.1f to %.1f ps at FF (%.1f ps)" $slowed $steps \
        $ff_all_early $ff_all_late [expr {$ff_all_late - $ff_all_early}]]
    return $slowed
}

proc swap_flavour {inst master estimate} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$estimate} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                est::estimate_parasitic_net [get_nets [$net getName]]
            }
        }
    }
}

# Floor and caps from the sinks as they stand: the latest sink of all bounds every tree, the
# insertion limits bound each tree, and the floor lies the skew target below the latest sink.
proc clock_flavour_limits {limits skew_target} {
    set all_late 0
    set caps [dict create]
    set cells [clock_tree_cells]
    set below [clock_sinks_under $cells]
    foreach head [clock_tree_heads] {
        set pins {}
        foreach entry $cells {
            if {[lindex $entry 2] eq [$head getName] && [lindex $entry 1] == 1} {
                lappend pins {*}[dict get $below [[lindex $entry 0] getName]]
            }
        }
        lassign [sink_window $pins] early late
        set all_late [expr {max($all_late, $late)}]
        dict set caps [$head getName] [dict get $limits [$head getName]]
    }
    dict for {name cap} $caps {
        dict set caps $name [expr {min($cap, $all_late)}]
    }
    return [list [expr {$all_late - $skew_target}] $caps]
}
