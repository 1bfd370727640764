source [file join [file dirname [info script]] backend_setup.tcl]

# Each view is written in a session of its own: with both corners loaded, the fast Liberty
# would get the slow clock-to-output and hide hold misses at the chip level.
set view [env_or VIEW abstract]
set views $build/views
set shift_sdc [env_or SHIFT_SDC constraints/mcp_shift.sdc]
file mkdir $views

# TIMING MODELS AND CONSTRAINTS
# Constraints are read without their driving cells, because the model writer would count
# that cell into every arc, and at the chip the real drivers take its place. The chip owner
# gets the same constraints as the models.
proc read_sdc_without_drivers {sdc copy} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $copy w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $channel
    read_sdc $copy
}

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "abstract"} {
    read_stage final SS
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/final.v $views/$design.v

    # The kit has one extraction rule set, so the SPEF of every corner holds the same values
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {SS FF} {
        write_spef $views/${design}_$corner.spef
    }
} elseif {$view in {SS FF}} {
    read_stage final $view
    free_tied_gate_enables
    set ::clock_tree_built 1
    read_sdc_without_drivers $func_sdc $build/${design}_func_$view.sdc.in
    read_spef $views/${design}_$view.spef
    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
    if {$view eq "SS"} {
        write_sdc -no_timestamp $views/${design}_func.sdc
    }
} elseif {$view eq "shift"} {
    read_stage final SS
    free_tied_gate_enables
    set ::clock_tree_built 1
    read_sdc_without_drivers $shift_sdc $build/${design}_shift.sdc.in
    read_spef $views/${design}_SS.spef
    write_sdc -no_timestamp $views/${design}_shift.sdc
} else {
    error "unknown view $view: abstract, SS, FF or shift"
}
