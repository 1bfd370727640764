# mcp: management-channel processor

`mcp` is the OTUCn/FlexO management-channel processor of one line port of a dual-800G coherent transport DSP, in the
ASAP7 kit. It takes the overhead taps of the port's OTUCn framer (eight 100G slices, 1024 bits a clk_1g beat) and
FlexO framer (eight instances, 256 bits a beat), picks the management bytes (GCC0, GCC1/GCC2, the FlexO communication
channel and operator-assigned bytes), deskews and orders them into up to 32 channels, delineates their HDLC frames
(flag hunt, zero-bit deletion, abort, FCS-16/FCS-32) in two engines, and sends the frames on a 64-bit valid/ready
management egress. Configuration commands arrive on a 64-bit ingress and are answered on the egress. The block runs at
1.0 GHz at the taps with on-block divide-by-2 and divide-by-4 clocks, and holds 13 SRAM macros.

![Final layout](doc/mcp_final.png)

The picture is the final database of run `sign_b338a54` (`runs/sign_b338a54.rst`), drawn by `make picture-final`
with the west edge on the left: the SRAM macros in grey, standard-cell density in green, and the three clock trunks
from the root at the south edge to their 16 taps (clk_1g yellow, clk_d2 magenta, clk_d4 blue).

## Status

The design is **signed off** at release 1.1. `signoff run signoff/mcp.toml --release` on the final database of run
`sign_b338a54` printed **SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, faults**, with the
lock compared, `handoff/` equal to the views that run built (rebuilt 3 of 3) and its figures equal to
`runs/signoff.csv` (record 19 of 19). Every project check of the run passed, the clock-tree check included.

Run `sign_b338a54` is `make signoff SIGNOFF_RECORD=--record` at commit b338a54 in a fresh clone with an empty build
folder, at 12 threads, with nothing pulled into the clone or copied into it while it ran. It took 3 hours 50 minutes.
Signoff printed SIGNOFF FAIL on its `rebuilt` check alone, with 27 checks passed: `handoff/` still held the views of
an earlier run, which any run with a new layout fails. Every project check passed, the clock-tree check included.
`make handoff` was then run on that run's views and committed as its own step (cfdb900), with the figures the run
recorded (40060c4), and `signoff run signoff/mcp.toml --release` on the run's database gave the verdict above. The
timing audit of the functional mode at SS took 41 minutes in the run, inside its time-out; the patience of signoff's
tools is three times their time-outs (`signoff/mcp.toml`).

The skew over the three clocks is **76.8 ps at SS and 61.0 ps at FF** against 80 ps (`scripts/check_clock_tree.py`
with signoff's parasitics), with clk_1g's latest sink at 337.9 ps against 350 ps. What changed for it since release
1.0 (budgets document, sections Levelled taps and the trunk rule, and Balance on the routed database):

* the second revision of the clock distribution (`runs/clock_levels.rst`): tap drivers of at most five gates, tap
  buffers of at most four drivers with twins on leg buffers of their own, the trunk, tap and tap-driver nets on M6 and
  M7 with a rule of twice the spacing, and the flavour balance on the global routes (`flow/mcp/balance.tcl`);
* twin forks (`runs/clock_forks_ff.rst`): the twin legs of a quadrant hang on depth-1 buffers of their own, at most
  four each, so no depth-1 fork carries more than four inputs (13 before, design review row 27);
* the skew stage in four one-corner sessions: the SS trim, an FF trim bounded by the SS windows, the SS trim again,
  and an FF report;
* the trunk rule at the layers' own width (twice the width failed signoff's DRC in `sign_a4f307b`): the router kept
  every trunk net on M6 and M7 (no trunk net has more than 10 um on M4 and M5, 29 did before) and routed in 7
  iterations;
* placement in two stages, so that CI stops after global placement, and a placement that no longer depends on the
  back-end scripts (`runs/place_repeat.rst`). This run placed the netlist exactly as `sign_a4f307b` did.

The fallback of the plan (design review row 25) was not built, since the revision met the skew without it.

The RTL is frozen at commit fb9eacf. The one later RTL change, the counter bank of 12a0627, has its reason in
`runs/bank_demand.rst` and the design review's row 20.

Every figure below is from run `sign_b338a54` (commit b338a54, `runs/sign_b338a54.rst`) unless the row says otherwise.

| target (the specification's) | measured | source |
|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | signoff bench check |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | same |
| divider phases after div_sync equal to the reference model | `divsync` passes on the RTL (bench check) and on the final netlist (gatesim check, 24 of 24 items) | signoff |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 96.7% over all modules, 95.0% in control logic (with the extra run `overrun_every`; 93.3% by the design's own bench alone) | signoff mutants check |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.6% (one stated exclusion) | signoff coverage check |
| cells: about 50,000 (an estimate) | 104,564 after synthesis, 110,559 placed cells in the final database | signoff size and layout figures |
| starting utilization 53%, 1.5:1 outline | 53% placed, 55.6% final, die 168.48 x 251.64 um (42,396 um2, goal at most 42,400) | flow and signoff |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | setup +61.5 ps (func, SS); hold +9.1 ps (SS), +6.8 ps (TT), +4.6 ps (FF) in the functional mode, +1.3 ps in shift mode at FF (a tap input) | signoff slack check, 36 of 36 |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | latest sink at SS 337.9 ps (clk_1g), 341.3 ps (clk_d2), 347.2 ps (clk_d4): met | `scripts/check_clock_tree.py` with signoff's parasitics |
| skew across all three clocks at most 80 ps | 76.8 ps at SS, 61.0 ps at FF: met | same |
| SLVT share at most 32% of cells | 2.67% (2,954 of 110,559 cells) | `scripts/check_cell_mix.py` |
| static IR drop at most 2% a rail | 0.92% (6.4 mV, VSS), 0.88% (VDD) | signoff ir check |
| power on the workload | 65.9 mW at TT, of which 51.0 mW in the SRAMs (typical-only models, so an estimate) | signoff power check |
| routing on M1 to M7, DRC and LVS | 0 router faults after 7 iterations (55 min at 12 threads, peak 20.1 GB); DRC pass on the 89 windows that signoff drew; LVS pass | signoff routing, drc and lvs checks |
| hand-off views | LEF, Liberty at SS and FF with the block's OCV, netlists, SPEF and SDC built; abstract and Liberty checks pass; `handoff/` holds this run's views (rebuilt check 3 of 3 in the release run) | `make views`, `views_abstract`, `views_liberty`, signoff rebuilt check |

ENGINES is 2. Synthesis gave 88,755 cells with one engine, 111,308 with two and 136,124 with three (`runs/synth_first.rst`,
an earlier RTL). One engine is nearest to the 50,000-cell estimate, but it cannot carry the workload's two channels at
0.9 words a cycle (an engine runs at about half rate on alternating channels, specification section Throughput), so
the block keeps two. The estimate was missed because the per-channel state of the queue manager, the 210 counters of
the management port and the bit-level engines take far more logic than the plan assumed; `runs/` records the cuts made
so far.

The locked limits give a planned size of 100,000 cells, while the requirements estimate about 50,000. The size
check allows 1.5 times the planned figure, so the netlist passes it either way; we list the difference here rather
than as an open item, since nothing fails on it.

## Release 1.1

Release 1.1 is the layout of run `sign_b338a54`: the netlist, flow and constraints of commit b338a54, built by `make
signoff` from a fresh clone with an empty build folder, with `handoff/` refreshed from that run at commit cfdb900.
The commits after b338a54 change only `handoff/`, the records, the documents and the layout picture. The table under
Status holds the targets against that run's figures alone.

The release run is `signoff run signoff/mcp.toml --release -j 12 -D build=<the run's build folder> --out
build/signoff/release` from the checkout at 40060c4 (cfdb900 with the run's recorded figures), on the unchanged build
folder of `sign_b338a54`. It took 60 minutes (the timing audit of the functional mode at SS 45 of them) and printed:

    SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, faults

Not applicable: `frozen` (the configuration freezes no block), `antenna` (the kit has no antenna rules), `levels` (no
hardened block) and `faults` (no fault case is listed). `runs/sign_b338a54.rst` has both runs' lines.

The hand-off is in the build folder after `make signoff`, under `build/mcp/views/`: `mcp.gds`, `mcp.lef`,
`mcp_SS.lib` and `mcp_FF.lib` (with the block's OCV, each written in a session of its own corner), `mcp.v` and
`mcp_lvs.v`, `mcp_SS.spef` and `mcp_FF.spef`, and the chip owner's SDC of both modes at both corners. `handoff/`
holds the abstract and the two models of this run, which signoff's rebuilt check compares with every new build.
`doc/integration.rst` says how to read them, and `runs/clock_pairs.rst` holds the setup and hold of every clock pair.

To rebuild every view from a clean checkout:

    git clone <this repository> mcp && cd mcp && git checkout 40060c4
    mkdir -p /var/cache/mcp-build && ln -s /var/cache/mcp-build build    # an empty build folder
    make signoff      # every stage, the views, signoff and the project's checks: 3 h 50 min at 12 threads
    make handoff      # only where signoff's rebuilt check finds the views changed
    signoff run signoff/mcp.toml --release -j 12 -D build=build/mcp --out build/signoff/release

At a fixed thread count the flow repeats: the placed database of `sign_b338a54` is byte for byte that of
`sign_a4f307b`, and their clock trees gave the same figures (`runs/place_repeat.rst` has the cause of the one
earlier difference). A second build of b338a54 through the route has not been made.

## Release 1.0

Since release 1.1, `handoff/` holds the abstract and models of run `sign_b338a54`. The release notes below describe
release 1.0 as it was made.

Release 1.0 is made **as not signed off**. Its layout and views are those of run `clean_4225436`: the netlist and
flow of commit 4225436 with the ECO stage of commit dd2b86f, whose database the committed views in `handoff/`
describe. Later commits change only the project's checks, records and documents.

* Listed miss: the clock skew over the three clocks, 113.5 ps at SS against 80 ps (pending row `clock_tree`). Every
  other target was met on that run.
* `signoff run signoff/mcp.toml --release` on the database of `clean_4225436`, started before the routing row was
  removed: SIGNOFF FAIL with 29 checks passed under the release bars (record 19 of 19 among them) and routing failed
  only on that row; after its removal the routing check passed alone (6 of 6). So every check of the command passes on
  this database, and the block is not signed off because the project's clock-tree check fails on the skew.
* The hand-off is in the build folder after `make signoff`, under `build/mcp/views/`: `mcp.gds`, `mcp.lef`,
  `mcp_SS.lib` and `mcp_FF.lib` (with the block's OCV), `mcp.v` and `mcp_lvs.v`, `mcp_SS.spef` and `mcp_FF.spef`,
  and the chip owner's SDC of both modes at both corners. `doc/integration.rst` says how to read them, and
  `runs/clock_pairs.rst` holds the setup and hold of every clock pair.

To rebuild every view from a clean checkout:

    git clone <this repository> mcp && cd mcp
    mkdir -p /var/cache/mcp-build && ln -s /var/cache/mcp-build build    # an empty build folder
    make signoff      # every stage, the views, signoff and the project's checks
    make views        # already made by make signoff; redone only when the final database changes
    make handoff      # copies the LEF and the two models into handoff/ for signoff's rebuilt check

Run `clean_4225436` was made this way, from a fresh clone and an empty build folder, and its figures are the ones in
the table. What differed from what the documents then said: the four-state run of the final netlist could not start
(the clock script had renamed the net that the bench watched), the clock-pair script misread the clk_d2 pairs and
shift hold, and our own pending row for routing made signoff's routing check fail although every one of its items
passed. The first two are fixed and pass on the same database by hand; the row is removed.

## Known weaknesses

* The skew is met with 3.2 ps to spare at SS (76.8 ps in `sign_b338a54`). The balance on the global routes reads the
  trunk wires slow, because the estimate takes the layer table's capacitance on M6 and M7, about 40% over what the
  extraction gives at the rule's double spacing (`runs/tap_drift.rst`). Every tap therefore came out 10 to 29 ps
  earlier on the route than on the estimate, so the 8 ps drift aim is missed on all 64 taps. The balance reached only
  80.3 ps against its 68 ps aim on that estimate, and the skew stage on the route took 84.6 ps to 76.8 ps. The trim
  only slows branches; clk_1g's latest sink stands 12.1 ps under its 350 ps limit. An estimate with the rule's own
  capacitance is not built.
* The router routed a rule of twice the minimum width on M6 and M7, which the kit does not allow, without a fault;
  only signoff's DRC showed it (`sign_a4f307b`). The rule now has the layers' own width.
* Shift-mode hold at FF is +1.3 ps, the thinnest margin of the block, on a path from a tap input (`otu_tap_data[256]`)
  into the tap selection.
* The skew stage moves the clocks of the chains' first flops, whose scan inputs come from ports; the ECO's shift
  session mends them by flavour only. On the scratch pass over `clean_4225436`'s route one such endpoint ended at
  +2.1 ps of shift hold at SS (`runs/skew_flavours.rst`).
* The flow's two-corner sessions misread the divided clocks. The tool computes a generated clock's source latency
  once a timing mode, early over both corners and late over both, so at SS clk_d2 and clk_d4 take FF's early latency
  and at FF SS's late one (`tests/two_corner/run.sh` shows it on five cells). The flow's hold repair at FF therefore
  over-repairs divided-clock captures, and its two-corner skew report reads high. A mode a corner gave right figures
  on the small case, but on a database read with `read_db` it left every sink of the first mode unclocked, so the flow
  still loads both corners in one mode. Skew is judged in one-corner sessions: the balance and trim stages and
  `scripts/check_clock_tree.py`.
* The router reports 0 faults, but its own checker (`drt::check_drc`) on the saved route finds markers whose count
  follows its GCell grid (47 in the west strip with signoff's grid and 98 with the router's on `sign_a4f307b`). Each
  of them lies along the 2.0 um reach of one of the checker's tiles, where a tile reads via pads and patches without
  the wire under them; the layout breaks no rule there (`runs/checker_markers.rst`). The tile sizes are inferred from
  runs of the checker, not from its source.
* The ECO stage repairs hold only by swapping data-path cells to the RVT twin of the same cell. It can't mend a miss
  that the swaps on its worst path can't cover; the stage then says how many endpoints are left, and signoff judges.
  Delay cells with an incremental route stopped twice on DRT-1231 at a pin that no change had touched.
* The global-route stage reads the constraints before it frees the tied gate enables, so its "before repair" report
  reads clk_d2 without paths; the final report of the stage, read after the enables are freed once more, has them.
  Whether the setup repair of that stage saw clk_d2 is not checked (clk_d2 ends it at +17 ps).
* `scripts/check_clock_pairs.py` and the four-state run of the final netlist failed in `clean_4225436` on faults of
  the scripts (tied gate enables, a renamed clock net); both are fixed and passed inside `make signoff` in
  `clean_d44783c`, with their failing cases still failing.
* The hand-off models carry the OCV as shifts of each arc (inputs, insertion) and as a ratio of each clock-to-output
  table, taken at the one load the check uses (10 fF). An output has one clock-to-output table, the latest, so the
  chip's hold check on the management outputs sees the latest delay.
* Of the 5,522 hold cells of `sign_b338a54` at global route (5,331 on `clean_d44783c` before the revised tree), 3,096
  stand on port paths (tap and management inputs), whose budgets count from the mean clock arrival at the port registers and which
  the flow holds 30 ps above the margin; they do not depend on the skew (`runs/two_corner.rst`). The rest did not
  drop with the revised tree, because the clock-tree estimate still takes every clock wire on M5 and the hold repair
  at FF reads the divided clocks with SS's latency.
* Hold repair puts delay cells at the failing endpoint alone; a trim after the repair on the global routes shrinks or
  removes the cell in front of an endpoint whose setup went negative (`runs/clean_third.rst`).
* The bench cannot reach both engines dropping frames of one channel in one cycle, which happens only across an
  engine move; a Yosys proof of the counter bank covers that merge (design review, row 20).
* `make test` through `.ci/run` took 39.7 minutes from a fresh clone of 0c9f6d9 with an empty HOME and build folder
  (CI stops after global placement), against the requirements' aim of 20 minutes; it was 34.5 minutes at 5654006.
  Global placement is most of it: its routability mode runs 21 rounds of congestion estimates on the
  block (27 minutes at 12 threads in `sign_b338a54`).
* The mutant check passed in `clean_4225436` at 93.3% over all modules and 95.0% in control logic, with three
  survivors. The first, the counter bank's overrun load with one event bit stuck at 0 (`mcp_mgmt_counters.sv` line
  253), is caught since by a new bench run, `overrun_every`, which makes each of the 16 overrun counters count single
  and double losses (`signoff --only lock,design,bench,mutants` on the RTL: 29 of 30 caught). That run is an extra
  run, so a release, which counts only the design's own twelve runs, still counts the survivor. The other two change
  no port under any input, so no test can catch them (proved for the first, argued from the RTL for the second);
  signoff's own proof of the whole block runs out of time on both. Mutant 21 holds bit 3 of the clock root's step counter at 1 while no phase move is in progress
  (`mcp_clock_root.sv` line 102). Nothing reads the step count then, and every div_sync loads it with 1 before it
  is read again. A Yosys and SymbiYosys equivalence of the clock root with and without the mutant, from a start of
  zeros with all inputs free, passes (PDR), and the same mutation on the moving arm fails it (`tests/mutant21/run.sh`). Mutant 107 holds engine 0's busy term high (`mcp_delineator.sv` line
  137), so the engine's stage clocks also run while the pipeline is empty. With scan_en low, such an edge sets no
  valid bit and loads only data registers of empty stages. Every reader of them (context memory, queue input, drop
  counters) is qualified by a valid bit, a memory enable or a nonzero drop count. A formal proof of this one was
  tried on the engine with its queue input and did not finish.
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
at 21.3 GB at 12 threads in `sign_a4f307b` and 20.1 GB in `sign_b338a54` (with glibc held to four malloc arenas, which the route stage sets), so
`make signoff` wants about 24 GB free or some swap. `make model` also needs rumur (Debian package `rumur`) and a C
compiler.

## Use

| command | what it does |
|---|---|
| `make test` | the landing test: `signoff --only lock,design,bench,mutants`, synthesis, floorplan, power grid and placement, `signoff --early` on the placed database, the floorplan and scan rules with their failing case, and code coverage. CI runs it as `make -j 4 --output-sync=target test FLOW_THREADS=7 THREADS=7 SIGNOFF_JOBS=4`, so that the function checks, coverage and the flow run side by side |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the front of the flow, each stage saving a database in `build/mcp/`; a stage is redone when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make finish`, `make views` | clock trees with timing repair, global routing with the repairs on its routes, detailed routing (`ROUTE_END_ITERATION=N` stops the router after iteration N), fill with GDS and the final netlist, and the hand-off views (LEF, Liberty at SS and FF each from its own session, netlist, SPEF, SDC) |
| `make skew` | the skew stage on the routed database, four one-corner sessions (SS trim, FF trim bounded by the SS windows, SS trim, FF report): clock buffers and gates of the early branches move to a slower flavour of the same layout (SLVT, LVT, RVT) until the three trees meet the skew target at each corner, with each tree's latest sink held under its cap; no cell moves and no wire changes (budgets, section Balance on the routed database) |
| `make eco` | the ECO stage after the skew stage, one session a mode (functional, then scan shift): hold misses under 4 ps are mended by swapping cells of their paths to the RVT twin of the same cell, so no wire changes; in shift mode only cells that feed scan inputs alone; `make finish` and `make signoff` run it |
| `make handoff` | copies the built LEF and the two timing models into `handoff/`, which signoff compares with the views that each run builds |
| `make signoff` | every stage to the views, then `signoff run signoff/mcp.toml`, the project's own checks on the final netlist and database, their failing cases, and a summary (`build/signoff/summary.txt`); outside CI, it runs for hours |
| `make coverage` | signoff's coverage check and a table by module |
| `make checks`, `make checks-bad` | the project's own checks (four-state runs of the RTL and of a netlist, scan shift, clock tree, clock pairs, cell mix) and their failing cases |
| `make picture`, `make picture-final` | the pictures of the placed and of the final database (`doc/mcp_place.png`, `doc/mcp_final.png`) |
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
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that signoff's record check compares with |
| `handoff/` | the committed abstract and timing models, generated by `make views` and `make handoff` |
