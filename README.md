# mcp: management-channel processor

`mcp` is the OTUCn/FlexO management-channel processor of one line port of a dual-800G coherent transport DSP, in the
ASAP7 kit. It takes the overhead taps of the port's OTUCn framer (eight 100G slices, 1024 bits a clk_1g beat) and
FlexO framer (eight instances, 256 bits a beat), picks the management bytes (GCC0, GCC1/GCC2, the FlexO communication
channel and operator-assigned bytes), deskews and orders them into up to 32 channels, delineates their HDLC frames
(flag hunt, zero-bit deletion, abort, FCS-16/FCS-32) in two engines, and sends the frames on a 64-bit valid/ready
management egress. Configuration commands arrive on a 64-bit ingress and are answered on the egress. The block runs at
1.0 GHz at the taps with on-block divide-by-2 and divide-by-4 clocks, and holds 13 SRAM macros.

![Final layout, M2 to M7](doc/mcp_final.png)

The picture is the routing (M2 to M7) of the final layout of run `clean_97a5b5f` (see `runs/`), drawn from its GDS
with the script of `make picture-final`, west edge on the left. The power grid's M6 and M7 straps cross the block; the
SRAM macros are the dark rectangles. `doc/mcp_place.png` shows the placed block.

## Status

The design is **not signed off**. The last whole `signoff run` on a layout is the one inside `make signoff` of run
`clean_97a5b5f` (a fresh clone of commit 97a5b5f, `runs/clean_third.rst`), which ended in SIGNOFF FAIL: 21 checks
passed; rtl, drc, slack and clocks failed; routing, lvs, electrical and record are open on `signoff/pending`. Of the
failures, slack fails only because its pending row now has nothing under it (the row is removed since), clocks on
three clock pins at TT and a pending row likewise removed, drc on nine deck rules (two new markers on M7.S.2) and four
rows likewise removed, and rtl on the register comparison that is not yet trusted. The project's own checks passed, except the clock
tree (insertion and skew, on the pending list) and clock pairs, which now passes so that its pending row had to go
(`make signoff`'s summary; `runs/clean_third.rst`).

This is a first full pass: `make signoff` stops the router after three iterations, since each takes 25 to 35 minutes
here, and the 7,015 faults it leaves (61% of them over the management counters' bank) are what the routing, drc and
lvs checks find. Timing is met in both modes at every corner with signoff's parasitics of that route.

The run reused the synthesis, placement and clock tree databases of `clean_1eba415` (the flow redoes a stage only
when the content of its inputs changes, and none changed); `runs/clean_second.rst` and `runs/clean_third.rst` together
hold the whole pass from an empty build folder.

The RTL is frozen at commit fb9eacf, the last one that touched `rtl/`. Later RTL changes need a reason from a report,
a review finding or a failing test.

| target (the specification's) | measured | run and commit |
|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | `clean_97a5b5f`, commit 97a5b5f |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | same |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 19 of 20 | same |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.6% (one stated exclusion) | same |
| cells: about 50,000 (an estimate) | 103,631 after synthesis, 116,759 placed in the final database | same |
| starting utilization 53%, 1.5:1 outline | 52.7% at the start, 52.9% placed, 57.9% final, core 166.32 x 249.48 um | `clean_1eba415` (placement), `clean_97a5b5f` (final) |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | setup +3.4 ps (func, SS); hold +22.6 ps (SS), +12.2 ps (TT), +1.2 ps (FF), the same in both modes | `clean_97a5b5f` |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | latest sink at SS 463 ps (clk_1g), 508 ps (clk_d2), 537 ps (clk_d4) | `scripts/check_clock_tree.py` with signoff's parasitics in `clean_97a5b5f` |
| skew across all three clocks at most 80 ps | 270.8 ps at SS, 185.4 ps at FF (clock-gate pins counted as sinks); 167.9 ps at SS over registers and macros alone in the flow's routed estimate | same; routing stage report |
| SLVT share at most 32% of cells | 3.12% (3,640 of 116,759 cells, the clock tree cells) | `scripts/check_cell_mix.py` in `clean_97a5b5f` |
| static IR drop at most 2% a rail | 0.92% | `clean_97a5b5f` |
| power on the workload | 68.3 mW at TT (macros from Liberty only) | `clean_97a5b5f` |
| routing on M1 to M7 | 7,015 router faults after three iterations (5,885 by signoff's count); signoff's DRC deck fails 9 rules (290 markers) and LVS finds 305 shorts | `clean_97a5b5f` |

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

* No detailed route of the block is clean. `make signoff` stops the router after three iterations (25 to 35 minutes
  and about 40 GB each here), which in `clean_97a5b5f` left 7,015 faults; 4,281 of them (61%) lie in a 40 x 120 um
  window over the management counters' bank (x 60 to 100, y 20 to 140 um, 11.6% of the core), whose cell area is
  no denser than the block's (58.5% against 58%), so the cause is its wiring demand, not its cell density
  (`scripts/drc_bins.py`, `runs/clean_third.rst`). Cell padding on the bank moved nothing (global placement does not read
  it); a partial placement blockage during global placement halved the bank's cell area in that window for 27 ps of
  clk_d2 setup at placement (`runs/pad_bank.rst`). Its effect on the router is not measured yet.
* The register comparison of signoff's rtl check is not trusted yet: 50 RTL registers (the queue manager's
  `return_here`, a wire that feeds a clock gate's enable, among them) and 50 netlist registers (the queue manager's
  `tail_count` bits of some channels among them) find no partner, and 2,433 registers differ. equiv proves the final
  netlist equal to the synthesised one and gatesim passes on both; the names have not been traced yet.
* The clock trees are over their insertion window by up to about 120 ps (537 ps against 420 on clk_d4 in the routed
  estimate of `clean_97a5b5f`) and over the skew limit by about 90 ps (167.9 ps). The balancing pass evens the trees by delaying the early branches, so it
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
| `make test` | the landing test: `signoff --only lock,design,bench,mutants`, synthesis, floorplan, power grid and placement, `signoff --early` on the placed database, the floorplan and scan rules with their failing case, and code coverage. CI runs it as `make -j 4 --output-sync=target test FLOW_THREADS=7 THREADS=7 SIGNOFF_JOBS=4`, so that the function checks, coverage and the flow run side by side |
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
