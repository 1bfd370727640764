set flow_root [file dirname [file dirname [file normalize [info script]]]]
# The back-end procs are read by backend_setup.tcl only. Read here, any edit of them changed the
# placement: optimize_mirroring gave another result in a session that had read another version.
foreach library [lsort [glob $flow_root/lib/*.tcl]] {
    if {[file tail $library] ne "backend.tcl"} {
        source $library
    }
}

# DESIGN
set design mcp
set engines [env_or ENGINES 2]
set build [env_or BUILD build/mcp]
set netlist [env_or NETLIST $build/synth/mcp.v]
set func_sdc [env_or FUNC_SDC constraints/mcp_func.sdc]
set threads [env_or THREADS 8]
set_thread_count $threads

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
# LVT carries the logic and SLVT the root clock cells. The clock gate wrapper uses the RVT
# ICG, so RVT is read too, but repair never picks from it.
set vt_flavours {L SL R}
set repair_flavours {L}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set site asap7sc7p5t

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.5                  ;# height over width, long edges west and east
# Release 1.2 keeps the outline of release 1.1: the core that the flow sized from release 1.1's
# synthesized area at 53% (14,725.5 um2 of cells and 7,115 um2 of macros). Release 1.2's netlist
# has 202 um2 fewer cells (the constant registers and tie cells that it takes out), so the
# same core starts at 52.2%, within the floorplan rule's one point of 53%; sized from its own
# area it would be 164.86 by 247.32 um. With the core, the macro and pin places and the clock
# distribution, which scale with it, stay those of release 1.1. An empty value sizes the core
# from the netlist.
set core_size {166.32 249.48}        ;# um, width and height
# Macro pins must sit on M4 tracks (48 nm). Unmirrored macros flush with the north edge are on
# track when the core top is on the 48 nm grid, and mirrored ones flush with the south edge
# when the core bottom is 24 nm off it. A margin of 1.08 um and a core height of an odd
# multiple of 1.08 um give both, on whole rows of 270 nm.
set core_margin 1.08
set core_height_step 1.08
set west_strip_width 15.0            ;# tap flops, selection and deskew write logic
set queue_manager_width 20.0         ;# between the context RAMs and the east macro column
set macro_halo 2.0
set narrow_channel 20.0             ;# deskew channels below this are blocked softly over their length
set channel_mouth 3.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set tap_pin_layer M4                 ;# west edge
set management_pin_layer M4          ;# east edge
set south_pin_layer M5
set south_pin_pitch 0.48
set pin_length 0.24

# POWER GRID
set supply_pin_layer M7
set supply_top_layer M7

# PLACEMENT
set place_density 0.62
set clock_ports {clk_1g scan_clk}
set scan_chain_count 16
set scan_lockup_cell DLLx1_ASAP7_75t_L
set clock_root_pattern {^u_clock_root[./]}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# REPAIR
# Loads a net, at placement and again at the global route: above 48 loads the detailed route gave
# nets up to 2.14 times the slew that the global routes read (runs/sign_718bda0.rst).
set max_fanout 32
# Length of a net from its driver, at placement and again at the global route. The repair's own
# limit for the slew limit at SS on the kit's mean signal RC (rsz::find_max_wire_length) is
# 151 um, and M2, the most resistive signal layer (46 ohm and 0.185 fF a micron against 32 and
# 0.173 for the mean), takes slew at a given length 1.52 times higher, so the same slew holds
# to 151 / sqrt(1.52) = 122 um on any layer. In run sign_859a57b the 167 um net from scan_in[11]'s
# input buffer to the first flop of chain 11 sat on M6 and M7 until the shift session's hold cell
# at the flop had it routed again on M3 and M2, and signoff read 334 ps at the hold cell's input
# against the 320 ps limit.
set max_wire_length 120              ;# um
