source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE, ROUTING AND FILL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_head_buffer BUFx4_ASAP7_75t_SL
set clock_head_buffer_instance u_clock_root.u_buffer_1g.u_cell
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_wire_layer M5              ;# trunks on M5 and above, so the estimate uses M5
set gate_direct_sinks 40             ;# a gate drives up to this many sinks itself
set gate_direct_span 60              ;# um, half perimeter of the gate and its sinks
set clock_delay_cell BUFx4_ASAP7_75t_SL
set balance_rounds 4
set balance_tolerance 10             ;# ps below the latest sink that needs no delay
set balance_step 20                  ;# ps, first estimate of one delay cell (measured 25)
set hold_margin 10                   ;# ps, at both corners
set hold_delay_cell HB4xp67_ASAP7_75t_L
set hold_setup_reserve 20            ;# ps of setup slack a hold cell may not take
set hold_rounds 4
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_layer_adjustment 0.25
set route_end_iteration 1             ;# first pass only: one iteration of the router takes about an hour here
set filler_cells [concat {*}[lmap flavour $vt_flavours {
    list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}]]                                  ;# each implant row segment needs its own flavour
set gds_allow_empty {fake.*}         ;# the kit's SRAMs have no layout
