source [file join [file dirname [info script]] backend_setup.tcl]

# CLOCK SKEW ON THE ROUTED DATABASE
# The trees are built at the clock-tree stage by the script's trunks, taps, gates and leaves,
# whose branches carry unequal loads: on the route of run clean_4225436 the three clocks spread
# from 256.6 ps (early, a clk_d2 tap of three sinks) to 370.1 ps (late, the counter bank's clk_d4
# taps), 113.5 ps of skew against 80. The latest branches already have the fastest cells, so
# the early branches are slowed: each clock cell, from the tree heads down, takes the slowest
# flavour of its own layout that keeps every sink below it under its clock's cap, until its
# earliest sink reaches the floor (the latest sink of all less the target). No cell moves and
# no wire changes, so the route's SPEF stays valid for the ECO and for sign-off.
#
# One corner is loaded (SS): with both loaded, the divided clocks' root-gate delay is computed
# once across the corners, which read the divided clocks about 30 ps early at SS.
read_stage 6_route SS
free_tied_gate_enables
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build/6_route.spef
report_clock_insertion 6_skew_before SS

lassign [clock_flavour_limits $skew_insertion_caps $skew_target] floor caps
balance_clock_flavours $floor $caps 0
report_clock_insertion 6_skew SS

set channel [open $build/reports/6_skew_swaps.rpt w]
puts $channel "# Clock cells moved to a slower flavour at SS: cell, old master, new master, sinks below,\n# earliest and latest sink below after the move (ps, with OCV). Floor [format %.1f $floor] ps."
puts $channel [join $::clock_flavour_swaps \n]
close $channel

restore_gate_enables
save_stage 6_skew
