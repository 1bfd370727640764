# Worst load slew of every net with at least 8 loads, one corner, one database and one SPEF.
#   DB=<odb> CORNER=SS|FF SPEF=<spef> OUT=<text> openroad -no_init -exit scripts/net_slews.tcl
# Each line: net, driver pin, driver master, loads, worst slew (ps), the load pin that has it.
# scripts/slew_growth.py compares two such files (runs/sign_718bda0.rst).
source [file join [file dirname [info script]] .. flow mcp backend_setup.tcl]
set_thread_count [env_or THREADS 1]
foreach name {DB CORNER SPEF OUT} {
    if {![info exists ::env($name)]} {
        error "net_slews.tcl needs $name"
    }
}
read_liberties [list $::env(CORNER)]
read_db $::env(DB)
read_sdc $func_sdc
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
set nets 0
foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 8} {
        continue
    }
    set worst -1
    set worst_pin ""
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out [format "%s %s %s %d %.1f %s" [get_full_name $net] [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] [llength $loads] $worst $worst_pin]
    incr nets
}
close $out
if {$nets == 0} {
    error "no net with 8 loads or more"
}
puts "nets written: $nets"
