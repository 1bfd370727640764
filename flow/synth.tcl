yosys -import

set engines $::env(ENGINES)
set out $::env(BUILD)/synth
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list [expr {[info exists ::env(VT)] ? $::env(VT) : "LVT"}]
set suffix [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
file mkdir $out/lib

# LIBERTY AT SS
# The compressed kit files are unpacked into the build folder, because ABC and dfflibmap read them directly.
proc unpacked {path} {
    global out
    if {[file extension $path] ne ".gz"} { return $path }
    set target $out/lib/[file rootname [file tail $path]]
    exec gzip -dc $path > $target
    return $target
}

# ABC rejects a first library with fewer than three cell classes, so SIMPLE leads and INVBUF follows
set logic_libs {}
set seq_libs {}
foreach vt $vt_list {
    foreach group {SIMPLE INVBUF AO OA} {
        lappend logic_libs [unpacked [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
    lappend seq_libs [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set map_libs [concat $logic_libs $seq_libs]

# The wrappers instantiate an RVT clock gate and SLVT root mux cells, so those libraries are read for
# their cells but take no part in mapping
set cell_libs $map_libs
foreach {group vt} {SEQ RVT AO SLVT INVBUF SLVT} {
    if {$vt ni $vt_list} {
        lappend cell_libs [unpacked [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# ELABORATION
read_slang --top mcp -G ENGINES=$engines -j $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top mcp

# Kit cells instantiated in the RTL (clock gates, root mux, macros) stay as written
setattr -set keep 1 t:*_ASAP7_75t_* t:fake*

# REGISTER ARRAYS
# Unpacked arrays arrive as memories and are mapped to flops here, one word per entry. Inside synth,
# memory_share would pack pairs of entries into wider words and memory_dff would copy read pointers
# into the read ports, so those flops would lose the RTL names that equivalence pairs them by.
yosys proc
memory -nowiden -nordff

# GENERIC SYNTHESIS
# These are the steps of synth -noabc -nofsm, with -keepdc on every optimization. Without it,
# opt_merge joins flops that load the same data (u_deskew.last_pick into read_framer) and
# opt_dff replaces a flop without reset whose input is constant (held_sof[1] of each queue
# input) by that constant, so the RTL comparison finds no partner for them.
# No adder map: the kit's full and half adders are slower than the gates that ABC builds.
# No FSM extraction: state registers stay as written for scan and equivalence, and the
# extraction enumerates every input combination of a register with wide arbiter controls.
hierarchy -check -top mcp
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
check

# REGISTER NAMES
# Flops are named after the nets they drive while the hierarchy stands, so that they take the
# RTL register's name rather than that of a port further down.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge -keepdc

# FLOPS
# DFFHQx4 has no scan twin, so every flop goes to DFFHQN, which SDFH replaces at scan insertion.
set dont_use_flops {-dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use *ASRHQ*}
set liberty_args {}
foreach lib $seq_libs { lappend liberty_args -liberty $lib }
dfflibmap {*}$liberty_args {*}$dont_use_flops
opt_clean

# LOGIC MAPPING
set abc_args {}
foreach lib $logic_libs { lappend abc_args -liberty $lib }
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* TIE* *DC*_ASAP7*} { lappend abc_args -dont_use $cell }
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $constraints "set_load 3.898"
close $constraints
# ABC maps for delay against the clk_1g period. Longer targets for the divided clocks' logic, flat
# or per clock, give no smaller netlist, so one target serves the whole block.
abc -D 1000 -constr $out/abc.constr {*}$abc_args
opt_clean -purge

# NETLIST CLEAN-UP
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
opt_clean -purge
check -assert

# REPORTS AND NETLIST
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $out/cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/mcp.v
