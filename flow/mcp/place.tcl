source [file join [file dirname [info script]] setup.tcl]

read_stage 4_global SS
free_tied_gate_enables
read_sdc $func_sdc
set_parasitics_estimate
set_repair_dont_use

# REPAIR AND LEGALIZATION
# Repair leaves nets under case analysis alone, and the scan enable reaches every flop, so
# its case is lifted while repair builds its buffer tree. Fanout is capped here, on placement
# estimates: the same cap at the global route alone took over half an hour, since each buffer
# that it added routed its nets again (runs/fanout_cap.rst). Nets are also held to a length
# that keeps the slew limit on any signal layer (flow/mcp/setup.tcl).
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_stage_timing 4_place
report_design_area

restore_gate_enables
save_stage 4_place
write_verilog $build/4_place.v
save_layout_image $build/4_place.png
