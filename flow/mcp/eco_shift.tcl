# The ECO's session for scan shift mode, started by flow/mcp/eco.tcl once the functional mode is
# mended; it reads 6_eco_func and saves 6_eco.
set eco_mode shift
source [file join [file dirname [info script]] eco.tcl]
