source [file join [file dirname [info script]] backend_setup.tcl]

read_stage 4_place {SS FF}
free_tied_gate_enables
read_sdc $func_sdc
set_parasitics_estimate
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use

# ROOT
size_clock_gates $clock_gate_master
[[ord::get_db_block] findInst $clock_head_buffer_instance] swapMaster [[ord::get_db] findMaster $clock_head_buffer]
set heads [clock_tree_heads]
puts "root mux [[clock_root_mux] getName], tree heads: [lmap head $heads {$head getName}]"
if {[llength $heads] != 3} {
    error "expected three tree heads at the root mux, found [llength $heads]"
}
place_clock_root

# TRUNKS, TAPS, GATES AND LEAVES
# Each clock gets the same H-tree of taps, its gates copied onto every tap that their sinks
# reach, and one level of leaf buffers below every gate. The tree builder is not run: on the tap
# nets it added a root buffer and up to two levels, 45 ps at the latest clk_1g sink.
set tap_nets [build_clock_distribution $heads $trunk_splits $trunk_segments $gate_compact_span]
puts "tap nets: [llength $tap_nets]"
apply_clock_trunk_rule

# The new gates of free branches have their enables tied high, and are freed for timing too
restore_gate_enables
free_tied_gate_enables
detailed_placement

# TREE REPORTS
# Delay cells on the early branches, with clk_1g held to 345 ps, were tried on this structure:
# they loaded the tap nets, the latest sink moved from 361 to 406 ps and clk_1g to 387 ps, so
# the tree is left as built.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_insertion 5_cts_tree SS
report_clock_taps 5_cts_tree SS

# SETUP REPAIR
# Port budgets follow the tree, so the constraints are read again once it is built. Hold is
# left to the global routes (flow/mcp/hold.tcl): against them this estimate reads the clk_d4
# sinks 17 ps later than clk_1g's, and each sink by up to 8 ps (standard deviation) apart,
# whatever single wire RC it takes (runs/hold_cells.rst).
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
# New buffers of the repair are placed where it made them; without legalization the
# check stopped on five of them once the placement capped fanout (runs/fanout_cap.rst).
detailed_placement
check_placement -verbose

# CLOCKED TIMING
estimate_parasitics -placement
report_stage_timing 5_cts
report_hold_by_clock 5_cts
report_clock_insertion 5_cts SS
report_design_area

restore_gate_enables
save_stage 5_cts
