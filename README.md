# mcp: management-channel processor

`mcp` is the OTUCn/FlexO management-channel processor of one line port of a dual-800G coherent transport DSP, in the
ASAP7 kit. It takes the overhead taps of the port's OTUCn framer (eight 100G slices, 1024 bits a clk_1g beat) and
FlexO framer (eight instances, 256 bits a beat), picks the management bytes (GCC0, GCC1/GCC2, the FlexO communication
channel and operator-assigned bytes), deskews and orders them into up to 32 channels, delineates their HDLC frames
(flag hunt, zero-bit deletion, abort, FCS-16/FCS-32) in two engines, and sends the frames on a 64-bit valid/ready
management egress. Configuration commands arrive on a 64-bit ingress and are answered on the egress. The block runs at
1.0 GHz at the taps with on-block divide-by-2 and divide-by-4 clocks, and holds 13 SRAM macros.

![Final layout](doc/mcp_final.png)

The picture shows the final database of run `sign_13e92be`, drawn by `make picture-final` with the west edge on the
left. SRAM macros are grey and standard-cell density is green. The clock trunks run from the root at the south edge to
their 16 taps (clk_1g yellow, clk_d2 magenta, clk_d4 blue).

## Status

The block at this commit is **not signed off**. It holds the mend of a tenth port fault, the hunt's window rule
(section Port faults below), laid out by run `flow_be2eaa2` ([record](runs/flow_be2eaa2.rst)), whose views are in
`handoff/`. Its signing run, `make signoff SIGNOFF_RECORD=--record` in a fresh clone of this commit, has not been
made. `make signoff` without the record option on the build folder of `flow_be2eaa2`, with those views in place, ran
every check as a preview: signoff printed **SIGNOFF FAIL mcp (not signed off): 29 passed; failed: record; not
applicable: frozen, antenna, levels, faults**, and every project check passed. `record` compares with
`runs/signoff.csv`, which holds the figures of `sign_13e92be`; a signing run writes that file and does not judge it.

The last block that was signed off is commit 13e92be, with the mends of the nine earlier port faults:
`signoff run signoff/mcp.toml` on the final database of run `sign_13e92be` printed **SIGNOFF PASS mcp: 29 passed;
not applicable: frozen, antenna, levels, faults, record**, and every project check passed (SIGN-OFF SUMMARY PASS).
That run is `make signoff SIGNOFF_RECORD=--record` at commit 13e92be in a fresh clone with an empty build folder, at
12 threads, in 3 h 41 min ([run record](runs/sign_13e92be.rst)). Commit 5a83df3 holds the figures it recorded. No
release run (`signoff run --release`) was made on it.

Release 1.1 (run `sign_b338a54`, section Release 1.1 below) was the block before the mends. The mended block is laid
out by release 1.2's flow (section Release 1.2), whose area and power goals are not taken up yet. No ECO script or
metal patch lies outside the flow: the layouts are made by the flow's own stages, its ECO stage included. To build
this commit's block, run its signoff and record its figures from a clean checkout:

    git clone <this repository> mcp && cd mcp
    mkdir -p /var/cache/mcp-build && ln -s /var/cache/mcp-build build    # an empty build folder
    make signoff SIGNOFF_RECORD=--record    # every stage, the views, signoff and the project's checks: about 3 h 40 min at 12 threads

The signed-off block of `sign_13e92be` rebuilds the same way at commit 5a83df3 (`git checkout 5a83df3`, then `make
signoff`).

The table gives the figures of `sign_13e92be` and those of the preview on `flow_be2eaa2` (this commit's layout, not
a signing run).

| target (the specification's) | `sign_13e92be` (13e92be, signed off) | preview on `flow_be2eaa2` (this commit) | source |
|---|---|---|---|
| egress throughput, workload, ENGINES = 2: at least 0.9 words a clk_d4 cycle | 0.9615 | 0.9615 | signoff bench |
| closing latency, no contention: at most 16 clk_d4 cycles | 13.25 (worst frame) | 13.25 | same |
| divider phases after div_sync equal to the reference model | `divsync` passes on the RTL (bench check) and on the final netlist (gatesim check, 24 of 24 items) | the same | signoff |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 96.7% over all modules and 95.0% in control logic with the extra runs; the design's own bench alone gives 86.7% and 95.0% | the same figures, survivors 21 and 107 | signoff mutants |
| coverage: 90% of lines and branches | lines 99.5%, branches 98.8% with the extra runs (99.4% and 98.5% by the design's own bench alone), one stated exclusion | lines 99.5%, branches 98.8% (99.3% and 98.1% by the design's own bench alone) | signoff coverage |
| cells: about 50,000 (an estimate) | 104,254 after synthesis, 111,096 placed cells in the final database | 107,240 and 114,685 | signoff size and layout figures |
| starting utilization 53%, 1.5:1 outline | 52.6% placed, 55.5% final, die 168.48 x 251.64 um (42,396 um2, goal at most 42,400) | 53.6% placed, 56.6% final, the same die | flow and signoff |
| setup and hold, both modes, SS, TT and FF, signoff's extraction | setup +17.1 ps (func, SS, the byte order's lost-word path). Hold +13.4 ps (SS), +7.2 ps (TT), +4.05 ps (FF) in both modes | setup +26.5 ps (func, SS, the queue-clear drop register into a deskew writer). Hold +12.8 ps (SS), +6.8 ps (TT), +4.06 ps (FF) in both modes | signoff slack, 36 of 36 |
| insertion delay 350 ps (clk_1g), 420 ps (divided) with OCV | latest sink at SS 347.2 ps (clk_1g), 351.2 ps (clk_d2), 354.6 ps (clk_d4): met | 343.1, 344.9 and 347.7 ps: met | `scripts/check_clock_tree.py` with signoff's parasitics |
| skew across all three clocks at most 80 ps | 76.9 ps at SS, 72.7 ps at FF: met | 76.0 ps at SS, 67.7 ps at FF: met | same |
| SLVT share at most 32% of cells | 2.87% (3,184 of 111,096 cells) | 2.78% (3,193 of 114,685) | `scripts/check_cell_mix.py` |
| static IR drop at most 2% a rail | 0.93% (6.5 mV) | 0.92% (6.4 mV) | signoff ir |
| power on the workload | 66.5 mW at TT, of which 51.0 mW in the SRAMs (typical-only models, so an estimate) | 67.0 mW, of which 51.0 mW in the SRAMs (an estimate) | signoff power |
| routing on M1 to M7, DRC and LVS | 0 router faults, DRC pass on the windows that signoff drew, LVS pass | the same | signoff routing, drc, lvs |
| hand-off views | LEF, Liberty at SS and FF with the block's OCV, netlists, SPEF and SDC built. Abstract and Liberty checks pass. `handoff/` then held the views of `flow_cf6461b`, which this run rebuilt byte for byte (rebuilt 3 of 3) | built, abstract and Liberty checks pass; `handoff/` holds these views (rebuilt 3 of 3) | `make views`, `views_abstract`, `views_liberty`, signoff rebuilt |

[Known weaknesses](doc/weaknesses.rst), section Size against the estimate, explains the cell count.

## Port faults mended after release 1.1

Six faults of release 1.1's RTL, each seen at the ports with legal input, are mended at commit 0318b0c, three
more at commit 63579dd, and a tenth at commit 0d792e5. Each has a bench run that fails on the RTL before the mend
and passes after it (extra runs of `signoff/mcp.toml`). The mends of the hunt faults are stated as the block now
works, since the tenth replaced the late marks of the earlier ones by the hunt's windows.

| fault | mend | bench run |
|---|---|---|
| a channel moved to another engine right after its disable had its frames corrupted | the moved channel's rows wait until its old engine is empty | `channel_move` |
| a waiting marker never went stale when a multiframe had fewer written beats than the stale count | the hunt's windows count every tap beat, written or not | `sparse_hunt` |
| an FCS-32 frame that closed just before a disable came with status 1 | the FCS type goes with the words from the row | `disable_fcs` |
| the zero before an abort's run of ones was taken as part of the abort | only a flag cuts that zero | `abort_zero` |
| a write-mask or framer-enable change while aligned and skewed was not an alignment loss | every such change restarts the hunt, and is a loss while aligned | `lockstep_change` |
| a soft reset dropped the overrun and alignment-loss events of the clk_d4 cycle before it acted | those hand-offs reset only with `rst_n` | `reset_counts` |
| after an alignment loss a waiting marker never went stale, so the framer could realign one multiframe apart | a row loss empties the framer's queues and restarts the hunt's counts, as an overrun does | `loss_hunt` |
| an instance that missed beats in a hunt could align one multiframe apart from the others | a hunt window closes once any enabled instance has sent the stale count of beats in it | `missed_hunt` |
| a channel disabled while the alignment soft reset was held got no lost word, so its open frame went on | the byte order's record of channel enables and engines resets with `rst_n` alone | `reset_disable` |
| a late waiting marker never went stale, so an instance that lacked the markers of a hunt's first two or more multiframes (markers never sent, an instance that starts late) was aligned one multiframe apart | the hunt numbers its multiframes by windows of beats, and a waiting marker of a window before the latest one taken is stale | `stale_hunt` |

## Release 1.2 (goals not taken up)

Release 1.2 was to take back area and power from release 1.1 with every target kept. Its work stopped so that the
port faults came first, and its goals are not met (hold cells, see Open items). Its flow changes are in the flow that
laid out and signed off the mended block (`sign_13e92be`):

* 134 flops whose input could only be constant are out of the RTL, and tie cells are shared by a stated rule
  ([runs/constant_registers.rst](runs/constant_registers.rst)).
* Hold is repaired on the global routes alone, in one session a mode and corner, with the smallest cells that cover
  each need, and the ECO runs one session a corner ([runs/hold_cells.rst](runs/hold_cells.rst)).
* Global placement takes about 7 minutes instead of 27 ([runs/place_rounds.rst](runs/place_rounds.rst)).
* The macro power is split by pin and access ([runs/macro_power.rst](runs/macro_power.rst)). Nearly all of it is
  charged on the clock pins by the example models, so gating the macro clocks is proposed, not built.

The first signing run, `sign_4f47d60` ([record](runs/sign_4f47d60.rst)), missed hold on port paths: the flow's
shift session had not timed the registers behind functional clock gates (the flow now reads the gates' Liberty as
signoff does), and the route moved port-path hold by up to 25.5 ps after the global route (port endpoints are now held
20 ps above the margin).

The second, `sign_718bda0` ([record](runs/sign_718bda0.rst)), at commit 718bda0 with both fixes, met setup and hold
in every mode and corner in signoff's slack check (setup +43.3 ps at SS, hold +12.5 / +7.5 / +3.6 ps at SS / TT / FF),
skew 75.9 ps at SS and 66.0 ps at FF, with 4,881 hold cells (407.7 um2) against 5,522 (563.6 um2) and 107,291 placed
cells against 110,559. It failed signoff's electrical check: the scan enable's last BUFx24 nets, of 60 to 100 SE pins
each, broke the 320 ps slew limit by up to 23.8 ps at FF. Nets of that fanout came out of the route with up to 2.14
times their global-route slew, nets of up to 32 loads with at most 1.08 times it, so the placement and global-route
repairs now cap fanout at 32 ([trial](runs/fanout_cap.rst)).

The third, `sign_859a57b` ([record](runs/sign_859a57b.rst)), with the cap, met setup and hold in every mode and corner
again (setup +40.5 ps at SS, hold +14.9 / +9.0 / +4.1 ps), skew 76.8 ps at SS and 64.1 ps at FF, and no net of 22
loads or more came out above 265.2 ps. It failed electrical on one pin: the 167 um net from `scan_in[11]`'s input
buffer, which the global router moved from M6 and M7 to M3 and M2 when the shift session's hold cell had it routed
again, read 333.8 ps at SS against 320. Commit f79a9f5 holds every net to 120 um in the placement and global-route
repairs, and puts the core back at release 1.1's 166.32 x 249.48 um: the runs since `sign_4f47d60` had sized it from
the smaller netlist (164.86 x 247.32 um), where the job keeps the outline. The same core starts at 52.2%, within the
floorplan rule's one point of 53%. The fourth, `sign_f79a9f5` ([record](runs/sign_f79a9f5.rst)), passed electrical
but missed shift-mode hold by 1.3 ps at SS on `scan_in[2]`'s path after the skew stage slowed clk_1g's trunk c, so
commit bc2f271 holds the sixteen scan inputs 70 ps over the margin on the global routes. `sign_595b196` (section Status) is the
first run with that margin, and `sign_4b52198` repeated it and signed it off. `sign_13e92be` signed off the three later
mends with the same flow and the ECO's setup pass (section Status). `flow_be2eaa2` laid out the tenth with the same
flow, and has a preview but no signing run (section Status).

## Release 1.1

Release 1.1 is the layout of run `sign_b338a54`, built from commit b338a54, with `handoff/` refreshed from that run at
commit cfdb900. The commits after b338a54 change only `handoff/`, the records, the documents and the layout picture.
After `make signoff` the views are in `build/mcp/views/`. The [integration notes](doc/integration.rst) say how to read
them, and [runs/clock_pairs.rst](runs/clock_pairs.rst) holds the setup and hold of every clock pair. To rebuild every
view from a clean checkout:

    git clone <this repository> mcp && cd mcp && git checkout 40060c4
    mkdir -p /var/cache/mcp-build && ln -s /var/cache/mcp-build build    # an empty build folder
    make signoff      # every stage, the views, signoff and the project's checks: 3 h 50 min at 12 threads
    make handoff      # only where signoff's rebuilt check finds the views changed
    signoff run signoff/mcp.toml --release -j 12 -D build=build/mcp --out build/signoff/release

[Releases](doc/releases.rst) has the release run, the changes since release 1.0 and the notes of release 1.0.

## Open items

Each item has a section in [Known weaknesses](doc/weaknesses.rst), named in parentheses, and that document holds
further entries on the flow and the tools.

* This commit's layout has no signing run yet (section Status). Its preview passed every check that a signing run
  judges, and failed only `record`, which a signing run does not judge.
* The skew has 3.1 ps to spare at SS in `sign_13e92be` and 4.0 ps in the preview on `flow_be2eaa2`, and every tap
  came out up to 39.0 ps (31.7 ps) earlier on the route than on the estimate (Skew margin and tap drift). The balance on the global routes read 98.6 ps in `flow_cf6461b`, because a scan
  lockup latch on the root clock was placed far from the root; the skew stage's trims do not read setup, which the
  ECO now mends (Setup after the skew stage).
* Hold at FF is +4.05 ps (+4.06 ps in the preview) in both modes, from the deskew writers' holding registers into
  their macros (Shift-mode hold).
* Release 1.2's goals are not taken up. Its hold cells miss the aim of half of release 1.1's 5,522: the shift mode's
  tap budgets (0 ps minimum input delay in the locked limits) take most of them, and in `sign_13e92be` the shift
  session added 4,837, in `flow_be2eaa2` 5,559 (Hold cells).
* The 120 um length limit mended the slew miss of `sign_859a57b` in the runs since; no stage
  after the global route repairs slew (Slew on high-fanout nets and long nets).
* Two mutants survive because they change no port under any input, and a release, which counts only the design's
  twelve runs, still counts the survivors that only extra runs catch (86.7% over all modules by the twelve runs)
  (Mutants).
* Coverage leaves some functions unexercised (Coverage).
* The clock-tree stage gives each new clock gate its own tie cells (Tie cells).

## Tools

On the PATH: the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off),
Verilator 5, Yosys 0.69 with read_slang, OpenROAD with OpenSTA, Icarus Verilog 13, KLayout (for the picture) and
Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts must be under `$FLOW_HOME`. `make model` also needs rumur
(Debian package `rumur`) and a C compiler. Detailed routing peaked at 21.3 GB at 12 threads in `sign_a4f307b` and
20.1 GB in `sign_b338a54`, so `make signoff` wants about 24 GB free or some swap.

## Use

| command | what it does |
|---|---|
| `make test` | the landing test: `signoff --only lock,design,bench,mutants`, synthesis to placement, `signoff --early` on the placed database, the floorplan and scan rules with their failing case, and coverage. CI runs it as `make -j 4 --output-sync=target test FLOW_THREADS=7 THREADS=7 SIGNOFF_JOBS=4`, which passed in 814 s (13.6 minutes) in the project's CI at commit 4b52198 (CI time) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish`, `views` | the flow's stages, each saving a database in `build/mcp/` and redone when its inputs change. `cts` repairs setup. `grt` repairs slew and setup, then hold in three sessions (shift mode, functional at FF, functional at SS). `ROUTE_END_ITERATION=N` stops the router after iteration N, `finish` adds fill, GDS and the final netlist, and `views` writes the hand-off views |
| `make skew` | the skew stage on the routed database, in four one-corner sessions (budgets document, section Balance on the routed database) |
| `make eco` | the ECO stage after the skew stage, in one session a corner for the functional mode and one for shift mode. Hold misses under 4 ps are mended by swaps to the RVT twin of each cell, in shift mode only on cells that feed scan inputs alone, and setup under 10 ps at SS by swaps to the SLVT twin |
| `make handoff` | copies the built LEF and both timing models into `handoff/` for signoff's rebuilt check |
| `make signoff` | every stage, `signoff run signoff/mcp.toml`, the project's own checks on the final netlist and database, their failing cases, and a summary (`build/signoff/summary.txt`). It runs for hours, outside CI |
| `make coverage` | signoff's coverage check and a table by module |
| `make checks`, `checks-bad` | the project's own checks (four-state runs of the RTL and of a netlist, scan shift, clock tree, clock pairs, cell mix) and their failing cases |
| `make picture`, `picture-final` | pictures of the placed and the final database (`doc/mcp_place.png`, `doc/mcp_final.png`) |
| `make model`, `model-bug` | the Murphi models and their deliberate-bug variants, outside CI |

The [integration notes](doc/integration.rst), section Repository, list the folders of the repository.
