source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/backend.tcl

# CLOCK TREE, ROUTING AND FILL
# The clock distribution and its budget are derived in the plan, section Clock tree.
set clock_head_buffer BUFx6f_ASAP7_75t_SL    ;# the clk_1g head, nearest in delay to the divider gates
set clock_head_buffer_instance u_clock_root.u_buffer_1g.u_cell
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_wire_layer M5              ;# the estimate takes every clock wire on M5, the trunk's worst case
set trunk_splits {x y x y}           ;# H-tree of 4 x 4 taps over the core
set trunk_leg_depths {0 1 2}         ;# forks whose legs start at a buffer of their own
set trunk_segments 2                 ;# spine segments from the root to the core centre
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_offset 2.0                 ;# um between the three clocks' trunk cells
set tap_driver BUFx12f_ASAP7_75t_SL
set clock_trunk_rule clock_trunk      ;# twice the spacing on the trunk layers, at their own width
set clock_trunk_layers {M6 M7}
# Global routing gives the clock layer range to every clock net that drives no register, so the
# trunks, taps, tap drivers and gate outputs take M6 and M7. The leaf nets take the signal layers.
set clock_layers $clock_trunk_layers
# Five gates a driver and four drivers a tap buffer level the counter bank's taps. In one-corner
# SS readings on global routes of one placement (runs/clock_levels.rst), ten and six left the
# latest sink at 373.0 ps and five and four at 342.0 ps, with the trunk rule below on both.
set tap_group 5                      ;# gates a tap driver
set tap_fanout 4                     ;# tap drivers a tap buffer
set twin_fork_fanout 4               ;# twin legs a twin fork (flow/lib/backend.tcl, spread_twin_legs)
set gate_compact_span 30             ;# um, half perimeter of a gated group kept on one tap
set gate_max_buffers 3               ;# leaf buffers a gate
set leaf_fanout 12                   ;# sinks a leaf buffer
set leaf_buffer BUFx8_ASAP7_75t_SL
set macro_leaf_buffer BUFx12f_ASAP7_75t_SL
# CLOCK BALANCE ON THE GLOBAL ROUTES (flow/mcp/balance.tcl)
# The targets leave 12 ps of skew and 8 ps on clk_1g for the drift to the detailed route.
set clock_flavour_order {SL L R}     ;# flavours of one layout, the fastest first
set clock_lead_head u_clock_root.u_buffer_1g.u_cell
set balance_target 68
set balance_caps {
    u_clock_root.u_buffer_1g.u_cell 342
    u_clock_root.u_gate_d2.u_cell   360
    u_clock_root.u_gate_d4.u_cell   360
}
# SKEW ON THE ROUTED DATABASE (flow/mcp/skew.tcl)
set skew_target 77                   ;# ps over the three clocks at SS with OCV, limit 80
set skew_target_ff 76                ;# ps over the three clocks at FF with OCV, limit 80
# The FF pass estimates a move's SS delay as its FF delay times the branch's SS over FF insertion,
# times this margin (cell delays scale more between the corners than wire delays).
set skew_ss_margin 1.25
# Latest sink allowed under each tree head, in ps at SS with OCV. The limits are 350 ps for
# clk_1g and 420 ps for the divided clocks.
set skew_insertion_caps {
    u_clock_root.u_buffer_1g.u_cell 348.5
    u_clock_root.u_gate_d2.u_cell   415
    u_clock_root.u_gate_d4.u_cell   415
}
set tie_high_cell TIEHIx1_ASAP7_75t_SL
set tie_low_cell TIELOx1_ASAP7_75t_SL
set hold_margin 10                   ;# ps, at both corners and in both modes
set hold_setup_reserve 20            ;# ps of setup slack at SS a hold cell may not take
# Port paths count from a reference register at the mean arrival of their clock, and after the
# global route the route's drift and the skew stage's trims moved their hold slack at SS by up to
# 25.5 ps (mean 8.3, 90% within 23.1) in run sign_4f47d60, where the RVT swaps of the ECO gain
# about 7 ps on an input buffer. Endpoints that a port reaches are held this much more.
# The chains' first flops sit on early branches, which the skew stage slows the most: in run
# sign_f79a9f5 the path from scan_in[2] to the first flop of chain 2 went from at least 30 ps of
# hold slack in shift mode on the global routes to -17 ps at SS after the route and the skew
# stage's trunk swaps on clk_1g, more than the RVT swap of its input buffer made up. The sixteen
# scan inputs are held 70 ps more, the 47 ps seen there and the 20 ps kept for any port path.
set hold_port_extra {
    scan_in* 70
    *        20
}                                    ;# port pattern and ps
set hold_rounds 4
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold gained and setup spent by one cell, from the kit's Liberty at 20 ps input slew and 1 fF
# load: the faster edge with the early derate (0.95) at the session's corner for the gain, the
# slower edge at SS with the late derate (1.05) for the cost. Repair scales the gains by what
# its first round measured.
set hold_cell_gains {
    FF {HB1xp67_ASAP7_75t_L 14.3 HB2xp67_ASAP7_75t_L 20.8 HB3xp67_ASAP7_75t_L 27.1 HB4xp67_ASAP7_75t_L 33.7}
    SS {HB1xp67_ASAP7_75t_L 25.7 HB2xp67_ASAP7_75t_L 35.9 HB3xp67_ASAP7_75t_L 46.8 HB4xp67_ASAP7_75t_L 58.7}
}
set hold_cell_costs {HB1xp67_ASAP7_75t_L 29.5 HB2xp67_ASAP7_75t_L 45.2 HB3xp67_ASAP7_75t_L 62.7 HB4xp67_ASAP7_75t_L 82.2}
set hold_trim_floor 0                ;# ps of setup slack at SS
set hold_trim_passes 6
# At 0.25 on every layer, global routing put 40% on M2 and 53% on M3 against 17% on M4, and
# the router left 16,070 faults after two iterations, three quarters on M2 and M3 over the
# counter bank. At 0.6 and 0.55 on M2 and M3, global routing of the clock tree database of
# 78d363d needed 38 extra iterations (44 minutes) to clear overflow; these values cleared it in
# 17 and still take a fifth of the demand off M2 and M3.
set route_layer_adjustments {M2 0.5 M3 0.45 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_slew_margin 20             ;# percent of the slew limit kept free after global routing
set route_cap_margin 10              ;# percent of the capacitance limit
set route_end_iteration 64            ;# the router's stock limit
set filler_cells [concat {*}[lmap flavour $vt_flavours {
    list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}]]                                  ;# each implant row segment needs its own flavour
set gds_allow_empty {fake.*}         ;# the kit's SRAMs have no layout
