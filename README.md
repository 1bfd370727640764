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

The design is **not signed off**. The last whole `signoff run` on a layout is `signoff_first` (the first-pass
database of commit 1968125, `runs/signoff_first.rst`), which ended in SIGNOFF FAIL. Its misses stand in
`signoff/pending`, each with its figure.

`make signoff` has been started twice from a fresh clone with an empty build folder. The run at 78d363d stopped in the
routing stage on a fixed clock root cell that repair had upsized (`runs/clean_first.rst`). The run at 1eba415
(`runs/clean_second.rst`) has placed, built the clock trees, routed globally without overflow and started detailed
routing with the router's full iteration limit; its results are recorded there as far as they came in.

Since `signoff_first`, synthesis maps register arrays to flops first so that every RTL register keeps its name,
global routing keeps M2 and M3 lighter, repair_design runs again on the global routes (the scan enable's slew), port
endpoints get 30 ps more hold margin (shift-mode hold), the divider counter sits inside a scan chain with no lockup
latch ahead of it (port skew and a -173 ps functional path), clock gates drive at most 20 sinks straight (clock slew),
and the bench catches three more mutants. None of these has yet been judged by a whole signoff run on a layout.

The RTL is frozen at commit fb9eacf, the last one that touched `rtl/`. Later RTL changes need a reason from a report,
a review finding or a failing test.

| target (the specification's) | measured | run and commit |
|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | `signoff --only bench`, commit d561896 |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | same |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 19 of 20 | `signoff --only mutants -j 2` on the bench of commit 2a9375a (26 of 30 in `signoff_first`) |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.6% (one stated exclusion) | `signoff_first` |
| cells: about 50,000 (an estimate) | 103,644 after synthesis; 115,249 after the tree and hold repair in `route_pass` (104,680 synthesized) | `clean_1eba415`, commit 1eba415; `route_pass`, commit 1968125 |
| starting utilization 53%, 1.5:1 outline | 52.7% at the start, 52.9% placed, 58% after the tree, core 166.32 x 249.48 um | `clean_1eba415` (`scripts/check_floorplan.py` on its placed database) |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | func: setup +25.9 ps (SS), hold +8.4 ps (SS), +4.4 ps (FF); shift: hold -3.5 ps on 1 endpoint (SS), -1.2 ps on 7 (FF) | `signoff_first` |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | 393 to 488, 410 to 531, 405 to 545 ps at SS over registers and macros (flow's estimate at global route); 301 to 477, 383 to 467, 245 to 536 ps on `route_pass`'s final database with signoff's parasitics (clock-gate pins counted as sinks) | `clean_1eba415`, routing stage report; `scripts/check_clock_tree.py`, commit 48b0c61 |
| skew across all three clocks at most 80 ps | 152 ps at SS over registers and macros (global route); 291 ps at SS and 196 ps at FF on `route_pass`'s final database | same |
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

* No detailed route of the block has finished yet. `route_pass` stopped the router after two iterations, which left
  16,070 faults, three quarters of them on M2 and M3 over the counter bank (`runs/route_first.rst`,
  `runs/grt_layers.rst`). `clean_1eba415` routes with lighter M2 and M3 and the router's full limit of 64
  iterations; one iteration takes 25 to 40 minutes and about 40 GB here.
* The clock trees are over their insertion window by up to about 125 ps (545 ps against 420 on clk_d4 at global route)
  and over the skew limit by about 70 ps. The balancing pass evens the trees by delaying the early branches, so it
  trades insertion for skew (`runs/cts_cells.rst`).
* Hold repair puts delay cells at the failing endpoint alone: 10,378 HB4 cells after the tree and 842 after global
  routing in `clean_1eba415`. It allows a cell where the endpoint's setup slack covers the median cost of one cell,
  which understates the cost in front of a macro pin with a slow slew, so clk_d2 fell from -8 to -64 ps at global
  route (26 endpoints, `runs/clean_second.rst`). Since 103d48b a trim after the repair shrinks or removes the hold
  cell in front of each endpoint whose setup went negative; in `clean_97a5b5f` it took clk_d2 back to +0.0 ps
  (`runs/clean_third.rst`). It acts on the global-route estimate only, and it leaves the hold at those endpoints to
  the reports.
* The mutant check catches 29 of 30 over all modules. The two survivors left, the clock root's step counter while it is
  not moving and engine 0's busy held high, change no port in the bench's traces, and by reading of the RTL every
  reader of them is gated off in those cycles. That is an argument, not a proof.
* Coverage leaves these functions unexercised: `mcp_delineator_record.sv` line 137, `mcp_delineator_segment.sv` line
  237, `mcp_deskew.sv` line 231, `mcp_deskew_write.sv` lines 102 and 137, and `mcp_mgmt_counters.sv` lines 76, 138, 166
  and 169 (`doc/coverage.rst`).
* The byte order's row-ready signal is combinational from the feed queues to the deskew read pointers. It is the
  worst clk_d2 path (+15 ps at global route in `route_pass`, -8 ps before repair at global route in
  `clean_1eba415`).
* Icarus 13 cannot compile some indexed selects of the RTL, so `scripts/four_state.py` simulates the RTL as Yosys
  elaborates it, which is more pessimistic than the source. The netlist run has no such limit, and `scan_out` is not
  judged in it, because after scan insertion it shows chain data that has no reset.
* The flow's placed netlist has 1,064 tie cells (constant flop inputs and the unused deskew entry bits), which are
  still to be looked at.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the block
off), Verilator 5, Yosys 0.69 with read_slang, OpenROAD with OpenSTA, Icarus Verilog 13, KLayout (for the layout
picture), Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Detailed routing peaked
at 47.8 GB at 12 threads in `clean_1eba415`, so `make signoff` needs a machine with more memory than that, or swap. `make model` also needs
rumur (Debian package `rumur`) and a C compiler.

## Use

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff --only lock,design,bench,mutants`, synthesis, floorplan, power grid and placement, `signoff --early` on the placed database, the floorplan and scan rules with their failing case, and code coverage |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the front of the flow, each stage saving a database in `build/mcp/`; a stage is redone when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make finish`, `make views` | clock trees with timing repair, global routing with the repairs on its routes, detailed routing (`ROUTE_END_ITERATION=N` stops the router after iteration N), fill with GDS and the final netlist, and the hand-off views (LEF, Liberty at SS and FF each from its own session, netlist, SPEF, SDC) |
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
