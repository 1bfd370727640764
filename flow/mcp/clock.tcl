source [file join [file dirname [info script]] backend_setup.tcl]

read_stage 4_place {SS FF}
free_tied_gate_enables
read_sdc $func_sdc
set_parasitics_estimate
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use

# CLOCK CELLS
# Every clock gate is sized up to drive its own sinks, and the 1 GHz head buffer gets the
# faster flavour of the root cells.
size_clock_gates $clock_gate_master
[[ord::get_db_block] findInst $clock_head_buffer_instance] swapMaster [[ord::get_db] findMaster $clock_head_buffer]

# TREE HEADS
set heads [clock_tree_heads]
puts "root mux [[clock_root_mux] getName], tree heads: [lmap head $heads {$head getName}]"
if {[llength $heads] != 3} {
    error "expected three tree heads at the root mux, found [llength $heads]"
}
place_clock_root

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, clocked well ahead of the
# registers, so they leave the nets while the tree is built and join it afterwards.
set macro_clocks {}
foreach iterm [macro_clock_pins] {
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
}
puts "macro clock pins held out of the tree: [expr {[llength $macro_clocks] / 2}]"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable

# ROOT LEVEL
# The builder balances the root against the leaves of clk_1g alone. It sees no clk_1g path
# into the divided trees, so it delays both divider gates by a chain of about 17 buffers,
# and it delays the divider counter, which must lead the leaves because it enables the
# gates. The root level is taken back to the bare mux output, so the counter is left out of
# the balance and each tree starts one cell after the mux.
strip_root_buffers
drive_tree_trunks $heads

# MACRO CLOCK PINS BACK ON THE TREE
hang_macro_clocks $macro_clocks

# BALANCE
# The builder balances gated branches against free ones by delay buffers above the gates and
# a two-level tree below each gate, which put the trees 100 to 150 ps over the window. Small
# gated groups are driven by their gate straight, and the builder's delay buffers are replaced
# by delay only where a branch is early.
remove_balance_buffers
collapse_gated_subtrees $gate_direct_sinks $gate_direct_span
detailed_placement
set ::clock_tree_built 1
read_sdc $func_sdc
balance_clock_arrivals SS $balance_rounds $balance_tolerance $balance_step $clock_delay_cell
detailed_placement
estimate_parasitics -placement
report_clock_insertion 5_cts_tree SS

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
unset_dont_use $hold_cells

repair_hold_by_delay {estimate_parasitics -placement} $hold_margin $hold_setup_reserve $hold_delay_cell $hold_rounds \
    $hold_port_extra
check_placement -verbose

# CLOCKED TIMING
estimate_parasitics -placement
report_stage_timing 5_cts
report_hold_by_clock 5_cts
report_clock_insertion 5_cts SS
report_design_area

restore_gate_enables
save_stage 5_cts
