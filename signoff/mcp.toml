# The timing audit of the functional mode at SS ended about 56 minutes into run clean_4225436, near
# the 60-minute time-out, and ran out of it on a slower machine. Three times every time-out leaves
# room for the block's size on any machine of this kind.
patience = 3
include = ["signoff/mcp.limits.toml", "signoff/mcp.coverage.toml"]
design = "design.json"

# make signoff passes its BUILD folder as -D build=FOLDER
[vars]
build = "build/mcp"

[files]
synth = "$build/synth/mcp.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_shift.sdc"]

# PORTS
# Scan data pins carry nothing in functional mode, but they are timed against clk_1g like the
# other south pins so that no endpoint is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.030, 0.400]
output_ns = [0.0, 0.500]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

# BENCH
# design.json holds the twelve runs that the bench check allows, so these runs of the same testbench count
# for coverage and mutants only
[[extra_bench]]
top = "mcp_tb"
files = ["tb/mcp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=count_bursts", "+test=count_engines", "+test=count_edges", "+test=overrun_realign",
            "+test=overrun_every", "+test=channel_move", "+test=disable_fcs", "+test=abort_zero", "+test=reset_counts",
            "+test=sparse_hunt", "+test=lockstep_change", "+test=reset_disable", "+test=loss_hunt",
            "+test=missed_hunt", "+test=stale_hunt", "+test=long_hunt", "+test=closing_marker"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in placement, and scan_out is tied low in the RTL until then"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added where a chain changes clock tree or leaves the divider counter, so that the shifted bit is held across the skew between the trees"

[[allow]]
what = "unread_input"
names = ["mgmt_in_data[48]", "mgmt_in_data[49]", "mgmt_in_data[50]", "mgmt_in_data[51]"]
reason = "bits 51:48 of a command word are reserved and ignored (ports and registers, section Management ingress)"

# HAND-OFF VIEWS
# make handoff copies the abstract and the timing models of the final database into handoff/
[[rebuilt]]
committed = "handoff/mcp.lef"
built = "$build/views/mcp.lef"

[[rebuilt]]
committed = "handoff/mcp_SS.lib"
built = "$build/views/mcp_SS.lib"

[[rebuilt]]
committed = "handoff/mcp_FF.lib"
built = "$build/views/mcp_FF.lib"
