source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE, ROUTING AND FILL
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5              ;# trunks on M5 and above, so the estimate uses M5
set hold_margin 10                   ;# ps, at both corners
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_layer_adjustment 0.25
set route_end_iteration 64
set filler_cells [concat {*}[lmap flavour $vt_flavours {
    list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}]]                                  ;# each implant row segment needs its own flavour
set gds_allow_empty {fake.*}         ;# the kit's SRAMs have no layout
