# openroad -no_init -exit hold.tcl, with SESSION set to "SS", "FF", "SS FF" or "SS FF modes"
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set session $::env(SESSION)
set corners [lrange $session 0 1]
set modes [expr {[lindex $session end] eq "modes"}]
if {[llength $corners] == 2 && !$modes} { define_corners {*}$corners }
set libs [dict create]
foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            if {[llength $corners] == 2 && !$modes} { read_liberty -corner $corner $file } else { read_liberty $file }
            dict lappend libs $corner $file
        }
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_verilog gate.v
link_design gate
if {$modes} {
    foreach corner $corners {
        set_mode func_$corner
        define_scene $corner -mode func_$corner -liberty [dict get $libs $corner]
        read_sdc -mode func_$corner gate.sdc
    }
} else {
    read_sdc gate.sdc
}

initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement

# per scene: ICG CLK->GCLK rise arc (report_dcalc), clk_d2 source latency at GCLK, hold slack
proc arc_delay {scene min_max} {
    sta::redirect_string_begin
    report_dcalc -from u_gate_driven/CLK -to u_gate_driven/GCLK -scene $scene -$min_max
    set text [sta::redirect_string_end]
    set rise [string range $text [string first "CLK ^ -> GCLK ^" $text] end]
    regexp {Delay = ([-0-9.]+)} $rise -> delay
    return $delay
}
proc latency {scene min_max} {
    foreach vertex [[get_pins u_gate_driven/GCLK] vertices] {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[regexp {^\S+ (\S+) \S+ clk_d2 } [$path tag] -> tag_scene] && ($tag_scene eq $scene)} {
                set arrival [expr {[$path arrival] * 1e12}]
            }
        }
        $iterator finish
    }
    return $arrival
}
proc hold_line {label} {
    foreach scene [sta::scenes] {
        set path [lindex [find_timing_paths -path_delay min -to r_driven0/D -scenes $scene] 0]
        puts [format "%-12s %-6s %-7s arc CLK^->GCLK^ %5.1f/%5.1f  clk_d2 at GCLK early %5.1f late %5.1f  hold r_driven0/D %6.1f" \
                  $::session $label $scene [arc_delay $scene min] [arc_delay $scene max] \
                  [latency $scene min] [latency $scene max] [get_property $path slack]]
    }
}
hold_line before
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DC*_ASAP7*}
repair_timing -hold -hold_margin 10 -verbose

hold_line after
