# Writes the die, the macros, the cells and the clock trunks for layout_picture.py.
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

# CLOCK TRUNKS
# One segment from each trunk buffer's driver to the buffer; the tap drivers below are left out.
proc cell_center {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_trunk_([a-z])_} $name -> trunk] || [regexp {_(drive|twin|free|gate|leaf)} $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                puts $out "trunk $trunk [cell_center [$driver getInst] $dbu] [cell_center $inst $dbu]"
                if {[string match *spine1 $name]} {
                    puts $out "head $trunk [[$driver getInst] getName]"
                }
            }
        }
    }
}
close $out
