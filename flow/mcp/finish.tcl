source [file join [file dirname [info script]] backend_setup.tcl]

read_stage 6_eco SS

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# FINAL DATABASE AND LAYOUT
save_stage final
write_def $build/final.def
stream_gds $build/final.def $build/final.gds

# FINAL NETLIST
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v
