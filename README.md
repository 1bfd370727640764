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
`clean_97a5b5f` (a fresh clone of commit 97a5b5f, `runs/clean_third.rst`), which ended in SIGNOFF FAIL. Its router
was stopped after three iterations with 7,015 faults, 61% of them over the management counters' bank, and those are
what the routing, drc and lvs checks found. Timing was met in both modes at every corner with signoff's parasitics.

Since then the netlist and the clock distribution have changed, and no full `make signoff` has run on them yet:

* Synthesis keeps equal flops and flops with a constant input (`-keepdc`). The register comparison of signoff's rtl
  check then paired every register: 16,131 of 16,132 proved and every macro input, with one undecided, on a database
  of the new netlist (commit 90b1583). Its pending rows are removed, and a routed run must confirm it.
* The counter bank's ABORTS, LENGTH and BUFFER counters add their own increment, so no counter value travels to an
  engine's adder and back (`runs/bank_demand.rst`, commit 12a0627), and the scan order keeps the flops of one clock
  gate together (commit 115d945).
* The clock trees are built by the clock script as matched H-tree trunks to 16 taps with one gate and one leaf level
  under each tap (`runs/cts_trunks.rst`, budgets document section Clock tree, commit 139649a). Insertion is now inside
  its limits at the clock-tree stage; skew is not.

Run `pass_3565eff` (`runs/pass_3565eff.rst`) took these changes through global and detailed routing; its figures are
in the table where they are the newest.

The RTL is frozen at commit fb9eacf. The one later RTL change, the counter bank of 12a0627, has its reason in
`runs/bank_demand.rst` and the design review's row 20.

| target (the specification's) | measured | run and commit |
|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | `clean_97a5b5f`, commit 97a5b5f |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | same |
| divider phases after div_sync equal to the reference model | `divsync` passes on the RTL (signoff's bench check) and on the final netlist from three random starts and from all ones (its gatesim check) | `clean_97a5b5f` |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 19 of 20 | same |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.6% (one stated exclusion) | same |
| cells: about 50,000 (an estimate) | 104,577 after synthesis (`pass_3565eff`, commit 3565eff); 116,759 in the final database of `clean_97a5b5f` | as named |
| starting utilization 53%, 1.5:1 outline | 52.7% at the start, 52.9% placed, 57.9% final, core 166.32 x 249.48 um | `clean_1eba415` (placement), `clean_97a5b5f` (final) |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | setup +3.4 ps (func, SS); hold +22.6 ps (SS), +12.2 ps (TT), +1.2 ps (FF), the same in both modes | `clean_97a5b5f` |
| setup and hold on the new netlist and clock distribution | setup met in both modes at every corner; hold -1.6 ps at FF at one deskew RAM address pin, both modes (no ECO yet) | signoff's slack check on `pass_3565eff` (two router iterations) |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | latest sink at SS 348.6 ps (clk_1g), 351.4 ps (clk_d2), 369.9 ps (clk_d4): met | `scripts/check_clock_tree.py` with signoff's parasitics of `pass_3565eff` (route after two router iterations, commit 3565eff) |
| skew across all three clocks at most 80 ps | 113.4 ps at SS (missed), 77.3 ps at FF; at the clock-tree stage, sizing under the taps gave 79.5 ps at SS but lost 7 ps of clk_1g insertion in repair (`cts_sizing`, not in the flow) | same; `runs/cts_trunks.rst` |
| SLVT share at most 32% of cells | 3.12% (3,640 of 116,759 cells, the clock tree cells) | `scripts/check_cell_mix.py` in `clean_97a5b5f` |
| static IR drop at most 2% a rail | 0.92% | `clean_97a5b5f` |
| power on the workload | 68.3 mW at TT (macros from Liberty only) | `clean_97a5b5f` |
| routing on M1 to M7 | 0 router faults after seven iterations (40 minutes at 12 threads, peak 20 GB); DRC and LVS not yet run on that route (290 markers and 305 shorts on `clean_97a5b5f`'s unconverged route) | `pass_3565eff` (route at bd04d18); `clean_97a5b5f` |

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

* The detailed route of `pass_3565eff` converged (0 router faults), but no fill, DRC or LVS has run on it, and
  no full `make signoff` has run since `clean_97a5b5f`. The counter bank's wiring, which held 61% of that run's
  faults, was cut at its cause (`runs/bank_demand.rst`).
* Clock skew is over its limit: 113.4 ps at SS with signoff's parasitics on the route of `pass_3565eff`, while
  insertion is inside its limits there. The spread lies under the clock taps (`runs/cts_trunks.rst`). The flow's own
  report loads both corners and then gives the divided clocks' root gate about 30 ps too little early delay at SS,
  so it reads the skew high (143.8 ps on the same route); the same fault makes the flow repair hold at FF against
  divided-clock captures that read about 39 ps late.
* The clock distribution copies a gate onto each tap its sinks reach and ties high the gates of free branches. On
  `pass_3565eff`, signoff's equiv, rtl, structure and crossings checks pass with them; the scan shift script has not
  run on that database.
* The hand-off timing models leave out the 5% OCV derates (write_timing_model ignores them), so
  `scripts/check_views_liberty.py` fails against STA with the derates on `clean_97a5b5f`; without derates in STA too,
  the sampled arcs agreed within 1.2 ps. A model output has one clock-to-output table, the latest, so the chip's hold
  check on the management outputs sees the latest delay. The Liberty check has been run on 28 sampled inputs, every
  output and the clock pins, not on every input (about 40 minutes a corner), and it is not part of `make signoff`.
* Hold repair puts delay cells at the failing endpoint alone; a trim after the repair on the global routes shrinks or
  removes the cell in front of an endpoint whose setup went negative (`runs/clean_third.rst`).
* The bench cannot reach both engines dropping frames of one channel in one cycle, which happens only across an
  engine move; a Yosys proof of the counter bank covers that merge (design review, row 20).
* `make test` took 45 minutes on this machine with a 12-thread flow run beside it (its flow niced), against the
  requirements' aim of 20 minutes; placement is its longest part.
* The mutant check catches 29 of 30 over all modules. The two survivors left, the clock root's step counter while it is
  not moving and engine 0's busy held high, change no port in the bench's traces, and by reading of the RTL every
  reader of them is gated off in those cycles. That is an argument, not a proof.
* Coverage leaves these functions unexercised: `mcp_delineator_record.sv` line 137, `mcp_delineator_segment.sv` line
  237, `mcp_deskew.sv` line 231, `mcp_deskew_write.sv` lines 102 and 137, and `mcp_mgmt_counters.sv` lines 70, 131, 146
  and 149 (`doc/coverage.rst`).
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
