# Writes the die, the macros and a grid of standard-cell area for layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(PICTURE_DATA) w]
puts $out "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        puts $out "macro $x0 $y0 $x1 $y1"
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        puts $out "cell $x0 $y0 $x1 $y1"
    }
}
close $out
