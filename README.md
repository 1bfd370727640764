# mcp: management-channel processor

`mcp` is the OTUCn/FlexO management-channel processor of one line port of a dual-800G coherent transport DSP, in the
ASAP7 kit. It takes the overhead taps of the port's OTUCn framer (eight 100G slices, 1024 bits a clk_1g beat) and
FlexO framer (eight instances, 256 bits a beat), picks the management bytes (GCC0, GCC1/GCC2, the FlexO communication
channel and operator-assigned bytes), deskews and orders them into up to 32 channels, delineates their HDLC frames
(flag hunt, zero-bit deletion, abort, FCS-16/FCS-32) in two engines, and sends the frames on a 64-bit valid/ready
management egress. Configuration commands arrive on a 64-bit ingress and are answered on the egress. The block runs at
1.0 GHz at the taps with on-block divide-by-2 and divide-by-4 clocks, and holds 13 SRAM macros.

![Final layout, M2 to M7](doc/mcp_final.png)

The picture is the routing (M2 to M7) of the final layout of run `route_pass` (see `runs/`), drawn from its GDS by
`make picture-final`, west edge on the left. The power grid's M6 and M7 straps cross the block; the SRAM macros are
the dark rectangles. `doc/mcp_place.png` shows the placed block.

## Status

The design is **not signed off**. The block has been taken through every stage to GDS and the hand-off views, and
through a whole `signoff run` in both modes at every corner, as a first pass. Detailed routing was stopped after two
router iterations, so routing faults remain and the checks that judge the layout fail on them. Functional timing meets
setup and hold at SS, TT and FF, and shift mode misses hold by a few picoseconds. The open items stand in
`signoff/pending`, each with its figure.

`make signoff` has not yet run to the end. A run from a fresh clone of commit 2de6d2a reached the routing stage with
the same clock tree figures as the working build and was stopped there, because two routing runs do not fit in the
machine's 48 GB (one takes up to 47.6 GB). The stages of `signoff_first` were run one by one instead.

The RTL is frozen at commit fb9eacf, the last one that touched `rtl/`. Later RTL changes need a reason from a report,
a review finding or a failing test.

| target (the specification's) | measured | run and commit |
|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | `signoff --only bench`, commit d561896 |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | same |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 19 of 20 | `signoff_first`, final database of commit 1968125 |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.6% (one stated exclusion) | `signoff_first` |
| cells: about 50,000 (an estimate) | 104,680 after synthesis, 115,249 placed after the tree and hold repair | runs `place_again`, `route_pass`, commit 1968125 |
| starting utilization 53%, 1.5:1 outline | 52.8% at the start, 53.0% placed, 57% routed, core 166.32 x 249.48 um | same |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | func: setup +25.9 ps (SS), hold +8.4 ps (SS), +4.4 ps (FF); shift: hold -3.5 ps on 1 endpoint (SS), -1.2 ps on 7 (FF) | `signoff_first` |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | 301 to 477, 383 to 467, 245 to 536 ps at SS (clock-gate pins counted as sinks) | `scripts/check_clock_tree.py` on the final database, commit 48b0c61 |
| skew across all three clocks at most 80 ps | 291 ps at SS, 196 ps at FF (172 ps at SS over registers and macros alone) | same, and the routing stage's report |
| SLVT share at most 32% of cells | 2.73% (3,144 of 115,256 cells, the clock tree cells) | `scripts/check_cell_mix.py` on the final database |
| static IR drop at most 2% a rail | 0.93% (VDD), 0.92% (VSS) | `signoff_first` |
| power on the workload | 67.8 mW at TT (macros from Liberty only) | `signoff_first` |
| routing on M1 to M7 | 16,070 router faults left; signoff's DRC deck finds 12 failing rules and LVS 588 shorts | `route_pass`, `signoff_first` |

`signoff_first` ended in SIGNOFF FAIL (20 checks passed; rtl, structure, routing, drc, lvs, slack, clocks,
electrical and record failed). It is `signoff run signoff/mcp.toml -j 10 -D build=build/mcp` on the final database of run `route_pass`
(`runs/signoff_first.rst`). It was started before the scan lockup latches and the reserved command bits were listed
for the structure check; `signoff --only structure` passed with them (commit 3da07ca).

ENGINES is 2. Synthesis gave 88,755 cells with one engine, 111,308 with two and 136,124 with three (`runs/synth_first.rst`,
an earlier RTL). One engine is nearest to the 50,000-cell estimate, but it cannot carry the workload's two channels at
0.9 words a cycle (an engine runs at about half rate on alternating channels, specification section Throughput), so
the block keeps two. The estimate was missed because the per-channel state of the queue manager, the 210 counters of
the management port and the bit-level engines take far more logic than the plan assumed; `runs/` records the cuts made
so far.

The locked limits give a planned size of 100,000 cells, while the requirements estimate about 50,000. The size
check allows 1.5 times the planned figure, so the netlist passes it either way; we list the difference here rather
than as an open item, since nothing fails on it.

## Known weaknesses

* Detailed routing stops after the router's first iteration, which leaves tens of thousands of spacing faults and
  shorts on M2 and M3 (`runs/route_first.rst`). One iteration takes about 40 minutes and 41 GB here, so a clean route
  is a run of several hours of its own.
* The clock trees are over their insertion window by up to about 190 ps and over the skew limit by about 60 ps. The
  balancing pass evens the trees by delaying the early branches, so it trades insertion for skew
  (`runs/cts_cells.rst`).
* Hold repair puts delay cells at the failing endpoint alone, about 9,600 HB4 cells in all. A driver that fails many
  endpoints gets a chain at each of them, and each cell costs about 80 ps of setup at SS.
* The mutant check meets its bar over all modules with no margin (26 of 30). Five survivors show no effect at the ports
  in the runs tried: a buffer-drop counter restart on channel 0, a segment-length case on engine 1, a disable of an
  engine-1 channel, the clock root's step counter and a power-only enable of engine 0.
* Coverage leaves these functions unexercised: `mcp_delineator_record.sv` line 137, `mcp_delineator_segment.sv` line
  237, `mcp_deskew.sv` line 231, `mcp_deskew_write.sv` lines 102 and 137, and `mcp_mgmt_counters.sv` lines 76, 138, 166
  and 169 (`doc/coverage.rst`).
* The byte order's row-ready signal is combinational from the feed queues to the deskew read pointers. It is the
  worst clk_d2 path (+15 ps at global route).
* Icarus 13 cannot compile some indexed selects of the RTL, so `scripts/four_state.py` simulates the RTL as Yosys
  elaborates it, which is more pessimistic than the source. The netlist run has no such limit, and `scan_out` is not
  judged in it, because after scan insertion it shows chain data that has no reset.
* The flow's placed netlist has 1,064 tie cells (constant flop inputs and the unused deskew entry bits), which are
  still to be looked at.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the block
off), Verilator 5, Yosys 0.69 with read_slang, OpenROAD with OpenSTA, Icarus Verilog 13, KLayout (for the layout
picture), Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`) and a C compiler.

## Use

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff --only lock,design,bench,mutants`, synthesis, floorplan, power grid and placement, `signoff --early` on the placed database, the floorplan and scan rules with their failing case, and code coverage |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the front of the flow, each stage saving a database in `build/mcp/`; a stage is redone when the content of its inputs changes |
| `make cts`, `make route`, `make finish`, `make views` | clock trees with timing repair, routing, fill with GDS and the final netlist, and the hand-off views (LEF, Liberty at SS and FF each from its own session, netlist, SPEF, SDC) |
| `make eco` | timing repair on the routed database with the parasitics of a signoff run, as a scripted stage |
| `make signoff` | every stage to the views, then `signoff run signoff/mcp.toml`, the project's own checks on the final netlist and database, their failing cases, and a summary (`build/signoff/summary.txt`); outside CI, it runs for hours |
| `make coverage` | signoff's coverage check and a table by module |
| `make checks`, `make checks-bad` | the project's own checks (four-state runs of the RTL and of a netlist, scan shift, clock tree, clock pairs, cell mix) and their failing cases |
| `make picture`, `make picture-final` | the pictures of the placed database and of the final layout |
| `make model`, `make model-bug` | the Murphi models of the engine context pipeline and the queue manager's pages, and their deliberate-bug variants (outside CI) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds the project's models of the four SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model with its vector generator, and the generated vectors |
| `murphi/` | model-checking of the engine context pipeline and the queue manager's pages |
| `constraints/` | one SDC a mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and the block's stage scripts (`flow/mcp/`), driven by make |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst` with `budgets.rst`), the interface, the design review, model checking and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
