================
Known weaknesses
================

The last signed-off block is that of run ``sign_13e92be``, at commit 13e92be. The layout of the hunt's window rule, run
``flow_be2eaa2``, has a preview of every check but no signing run yet. The entries below are what remains thin, faulty or unchecked, each with the run or record that holds its
detail.

Size against the estimate
-------------------------

ENGINES is 2. Synthesis of an earlier RTL gave these counts (``runs/synth_first.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ENGINES
     - cells after synthesis
   * - 1
     - 88,755
   * - 2
     - 111,308
   * - 3
     - 136,124

One engine is nearest to the 50,000-cell estimate. It takes one word a cycle on a run of one channel or on two or
three interleaved channels, but one word every two cycles once four or more channels interleave (specification,
section Throughput), so with many busy channels it would hold the egress to half its rate, where two engines send 0.88
to 0.90 words a cycle. The block therefore keeps two. The estimate was missed because the per-channel state of the
queue manager, the 210 counters of the management port and the bit-level engines take far more logic than the plan
assumed. ``runs/`` records the cuts made so far.

The locked limits give a planned size of 100,000 cells, while the requirements estimate about 50,000. The size check
allows 1.5 times the planned figure, so the netlist passes it either way. We list the difference here rather than as
an open item, since nothing fails on it.

Clock tree
----------

Skew margin and tap drift
~~~~~~~~~~~~~~~~~~~~~~~~~

The skew is met with 3.1 ps to spare at SS (76.9 ps in ``sign_13e92be``, 76.8 ps in ``sign_b338a54``, 76.0 ps in the
preview on ``flow_be2eaa2``). The balance on the global routes reads the
trunk wires slow, because the estimate takes the layer table's capacitance on M6 and M7, about 40% over what the
extraction gives at the rule's double spacing (``runs/tap_drift.rst``). Every tap therefore came out 10 to 29 ps
earlier on the route than on the estimate, so the 8 ps drift aim is missed on all 64 taps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - skew at SS
     - aim
   * - balance, on the global-route estimate
     - 80.3 ps
     - 68 ps
   * - route, before the skew stage
     - 84.6 ps
     -
   * - route, after the skew stage
     - 76.8 ps
     -

The trim only slows branches, and clk_1g's latest sink stands 12.1 ps under its 350 ps limit. An estimate with the
rule's own capacitance is not built.

In ``flow_cf6461b`` the balance ended at 98.6 ps, because every clock was about 12 ps later at its root: global
placement put chain 2's scan lockup latch, which the root clock drives directly, 37 um from the root mux instead of
14 um, and clk_1g's latest sink then met its insertion cap before its early branches were slow enough. The skew stage
still brought the route to 76.9 ps at SS (``runs/flow_cf6461b.rst``). No step of the flow keeps that latch at the root.

Setup after the skew stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew stage's trims do not read setup. In ``flow_cf6461b`` a trunk leg moved to RVT took the byte order's
lost-word path to -6.1 ps at SS. The ECO's SS pass now mends such paths by swapping data-path cells to SLVT, and keeps
a swap only while the hold slack through the cell at SS stays at 25 ps or more. That session does not read FF, so a
swap's effect on hold at FF is seen only by the FF pass and by signoff.

Trunk rule width
~~~~~~~~~~~~~~~~

The router routed a rule of twice the minimum width on M6 and M7, which the kit does not allow, without a fault. Only
signoff's DRC showed it (``sign_a4f307b``). The rule now has the layers' own width.

First flops of the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew stage moves the clocks of the chains' first flops, whose scan inputs come from ports. The ECO's shift session
mends them by flavour only. On the scratch pass over the route of ``clean_4225436`` one such endpoint ended at +2.1 ps
of shift hold at SS (``runs/skew_flavours.rst``).

Divided clocks in two-corner sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tool computes a generated clock's source latency once for each timing mode, early over its corners and late over
them. With SS and FF in one mode, clk_d2 and clk_d4 therefore take FF's early latency at SS and SS's late one at FF
(``tests/two_corner/run.sh`` shows it on five cells). The hold repair and the ECO now run one corner a session. The
clock-tree, global-route and route stages still load both corners for their setup repair and reports, so their hold
reports at FF and their setup into divided clocks at SS read pessimistic. Skew is judged in one-corner sessions.

Hold
----

Shift-mode hold
~~~~~~~~~~~~~~~

Shift-mode hold at FF was +1.3 ps in ``sign_b338a54``, on a path from a tap input (``otu_tap_data[256]``) into the
tap selection. In ``sign_4b52198`` it was +4.0 ps at FF on a scan path in engine 0's feed. In ``sign_13e92be`` it is
+4.05 ps at FF in both modes, the thinnest margin of the block, from the deskew writers' holding registers
(``u_deskew.g_write[3].u_write.head[10]_reg``) into their macros, and +4.06 ps in the preview on ``flow_be2eaa2``
(into ``g_deskew[0].u_deskew_ram.u_macro/wdata_in[39]``). The ECO's hold margin is 4 ps.

Hold cells
~~~~~~~~~~

``sign_b338a54`` has 5,522 hold cells, all HB4. The release 1.2 flow repairs hold on the global routes alone, one
session a mode and corner, with HB1 to HB4 sized to each need (``runs/hold_cells.rst``). Its first signing run,
``sign_4f47d60``, added 3,142 cells and missed hold on port paths (``runs/sign_4f47d60.rst``). Its shift session had
not timed the registers behind functional clock gates, and the route and the skew stage moved port-path hold by up
to 25.5 ps at SS after the global route. With both fixed, the second signing run, ``sign_718bda0``, met hold in
every mode and corner with 4,881 cells (407.7 um2), all from the shift session, 2,995 of them on the OTUCn and FlexO
tap inputs (``runs/sign_718bda0.rst``). The aim of half of release 1.1's count is missed. The shift mode counts the
tap inputs from 0 ps minimum input delay, where the specification gives 30 ps for the taps. With 30 ps in shift mode
the shift session on ``sign_4f47d60``'s global routes added 4,182 cells in its first round, against 5,376 in all
with 0 ps. The 0 ps follows the locked limits, whose shift-mode entry
gives every port an input budget of 0.0 to 5.0 ns, so the constraints keep it; the specification's 30 ps for the taps
is not mode-bound and would take about 1,200 of those cells, and the difference is listed as a question on the limits
rather than changed here. With the RTL mends of the six port faults, ``sign_595b196``'s shift session added 6,320
cells (541.6 um2) from a worst hold of -78 ps at FF, against 4,858 from -50 ps in a flow run of bc2f271 (the RTL
before the mends) that was stopped at the route. A probe of its global routes found 2,330 endpoints under -30 ps at
FF in shift mode, 1,520 of them reached from the tap data and management data inputs. With the three later mends,
the shift session of ``flow_cf6461b`` and ``sign_13e92be`` added 4,837 cells (394.1 um2). With the hunt's window rule
(248 more flops, in the writers' holding registers and the aligners), ``flow_be2eaa2`` added 5,559 cells
(472.2 um2).

Slew on high-fanout nets and long nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``sign_718bda0`` the scan enable's last buffer nets (BUFx24, 60 to 100 SE pins each) broke the 320 ps slew limit at
FF by up to 23.8 ps on signoff's parasitics, after the global-route repair had left them at 212 ps or less at SS with
20% of margin. Nets of 64 loads or more reached up to 2.14 times their global-route slew; nets of up to 32 loads at
most 1.08 times (``runs/sign_718bda0.rst``). The placement and global-route repairs cap fanout at 32
(``runs/fanout_cap.rst``), and in ``sign_859a57b`` no net of 22 loads or more came out of the route above 265.2 ps at
SS.

That run missed the limit on one pin instead: the 167 um net from ``scan_in[11]``'s input buffer, which the global
router moved from M6 and M7 to M3 and M2 when the shift session's hold cell had it routed again, read 333.8 ps at SS
(``runs/sign_859a57b.rst``). The repairs now hold nets to 120 um (f79a9f5); no routed run has that limit yet. The hold
sessions do not repair slew after their cells, since ``repair_design`` stops on EST-0104 in a session whose cells
were added through odb, and nothing after the global route repairs slew: the route and ECO stages list pins over the
limit in their timing reports (``report_check_types -max_slew``) and go on.

Outline
~~~~~~~

The release 1.2 runs up to ``sign_859a57b`` sized the core from their own netlist, 164.86 x 247.32 um (die 167.022 x
249.48 um), against the job's rule that release 1.1's outline stays (166.32 x 249.48 um core, 168.48 x 251.64 um die).
f79a9f5 fixes the core at release 1.1's size; the same core then starts at 52.2% rather than 53%, within the
floorplan rule's tolerance of one point, since release 1.2 has fewer cells. A core at 53% and release 1.1's outline
cannot both hold with the smaller netlist. ``sign_f79a9f5`` and ``sign_595b196`` were laid out on that core, the
second starting at 52.6% with the mended RTL.

ECO stage
~~~~~~~~~

The ECO stage repairs hold only by swapping data-path cells to the RVT twin of the same cell. It cannot mend a miss
that the swaps on its worst path cannot cover. The stage then says how many endpoints are left, and signoff judges.
Delay cells with an incremental route stopped twice on DRT-1231 at a pin that no change had touched.

Constraints at the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage reads the constraints before it frees the tied gate enables, so its "before repair" report
reads clk_d2 without paths. The final report of the stage is read after the enables are freed once more, and it has
them. Whether the setup repair of that stage saw clk_d2 is not checked (clk_d2 ends it at +17 ps).

Routing and paths
-----------------

Markers of the router's checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reports 0 faults, but its own checker (``drt::check_drc``) on the saved route finds markers whose count
follows its GCell grid. On ``sign_a4f307b`` it found 47 in the west strip with signoff's grid and 98 with the
router's. Each of them lies along the 2.0 um reach of one of the checker's tiles, where a tile reads via pads and
patches without the wire under them. The layout breaks no rule there (``runs/checker_markers.rst``). The tile sizes
are inferred from runs of the checker, not from its source.

Row-ready path of the byte order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte order's row-ready signal is combinational from the feed queues to the deskew read pointers. It is the worst
clk_d2 path, at +15 ps at global route in ``route_pass`` and -8 ps before repair at global route in ``clean_1eba415``.
The wait of a channel that moves to another engine joins it as a term from flops, which arrives about 0.9 ns before
the engine handshake in a timing run of the synthesized netlist.

Hand-off models
---------------

The hand-off models carry the OCV as shifts of each arc (inputs, insertion) and as a ratio of each clock-to-output
table, taken at the one load that the check uses (10 fF). An output has one clock-to-output table, the latest, so the
chip's hold check on the management outputs sees the latest delay.

Verification
------------

Script faults in clean_4225436
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_clock_pairs.py`` and the four-state run of the final netlist failed in ``clean_4225436`` on faults of
the scripts (tied gate enables, a renamed clock net). Both are fixed and passed inside ``make signoff`` in
``clean_d44783c``, and their failing cases still fail.

Setting changes in the reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model empties a framer's queues at the execution edge of a change of its enables or write mask, and
at the failed row of an alignment loss. The RTL does both some clk_1g cycles later. The model refuses a marker
written within 40 cycles after a failed row, a figure taken from the RTL's crossings rather than measured, but it
has no such window after a setting change. It can therefore predict a wrong outcome for a change made during a hunt
with a marker written in the cycles after it. No bench run makes such a change.

Testbench after a failed frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the first word of a frame matches no expected frame of its channel, the testbench's search loop calls its fail
task, whose ``$finish`` does not stop a loop that takes no time. The simulation then prints the ``$finish`` line
without end, until signoff's file-size limit on the run's log (50 MB) stops it. The run still fails, but a run
started by hand without that limit fills the disk. ``loss_hunt`` and ``stale_hunt`` on the RTL before their mends
showed it (``stale_hunt`` wrote 20 GB in ten minutes).

Engine drops in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

Both engines dropping frames of one channel in one cycle could happen only across an engine move. A moved channel
waits until its old engine is empty, also across an alignment soft reset, so the bench cannot reach it. A Yosys proof
of the counter bank covers that merge (design review, row 20).

Mutants
~~~~~~~

The mutant check passed in ``clean_4225436`` at 93.3% over all modules and 95.0% in control logic, with three
survivors.

* The counter bank's overrun load with one event bit stuck at 0 (``mcp_mgmt_counters.sv`` line 253) is caught since
  by a new bench run, ``overrun_every``. It makes each of the 16 overrun counters count single and double losses, and
  ``signoff --only lock,design,bench,mutants`` on the RTL catches 29 of 30. That run is an extra run, so a release,
  which counts only the design's own twelve runs, still counts the survivor.
* Mutant 21 holds bit 3 of the clock root's step counter at 1 while no phase move is in progress
  (``mcp_clock_root.sv`` line 102). Nothing reads the step count then, and every div_sync loads it with 1 before it is
  read again. A Yosys and SymbiYosys equivalence of the clock root with and without the mutant, from a start of zeros
  with all inputs free, passes (PDR). The same mutation on the moving arm fails it (``tests/mutant21/run.sh``).
* Mutant 107 holds engine 0's busy term high (``mcp_delineator.sv`` line 137), so the engine's stage clocks also run
  while the pipeline is empty. With scan_en low, such an edge sets no valid bit and loads only data registers of empty
  stages. Every reader of them (context memory, queue input, drop counters) is qualified by a valid bit, a memory
  enable or a nonzero drop count. A formal proof of this one was tried on the engine with its queue input and did not
  finish.

At commit 0318b0c, with the mends of the six port faults and their runs, the check passed at 90.0% over all modules
and 95.0% in control logic (86.7% and 95.0% with the design's twelve runs alone), and its draw held two more
survivors in the new logic:
mutant 17 (``mcp_deskew.sv`` line 213, the first-marker flag of the OTUCn framer stuck at 0, which stops its late
count) and mutant 27 (``mcp.sv`` line 387, the empty signal of an engine held at 1, which ends a move's wait when
its lost word has left). ``sparse_hunt`` gained an OTUCn phase and ``channel_move`` backlogs the old engine at every
move since. At commit c5eea87 the check caught both (96.7% over all modules, 95.0% in control logic, survivors 21
and 107). Both runs are extra runs, so a release, which counts only the twelve, still counts the two survivors.
In ``sign_13e92be`` the flag of mutant 17 was caught by the OTUCn and FlexO phases of ``missed_hunt``. The flag went
with the hunt's window rule (commit 0d792e5), whose draw held one new survivor: bit 8 of the window number read from
instance 3's deskew RAM (``fakeregfile_128x64.sv`` line 27) stuck at 0, because no run hunted past window 256.
``long_hunt`` hunts past window 1,024 on both framers and fails with that bit or bit 9 stuck at 0. With it, the check
passed at 96.7% over all modules and 95.0% in control logic, with survivors 21 and 107, on the RTL of commit a5e1c11
and again at commit 575d8d3, after the same-edge change of the window rule (``signoff run --only
design,bench,coverage,mutants``).

Mutants 21 and 107 change no port under any input, so no test can catch them. This is proved for mutant 21 and argued
from the RTL for mutant 107. Signoff's own proof of the whole block runs out of time on both.

Coverage
~~~~~~~~

Coverage leaves these functions unexercised (``doc/coverage.rst``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - file
     - line
   * - ``mcp_delineator_record.sv``
     - 137
   * - ``mcp_deskew.sv``
     - 413
   * - ``mcp_deskew_write.sv``
     - 159, 194
   * - ``mcp_mgmt_counters.sv``
     - 70, 131, 146, 149

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus 13 cannot compile some indexed selects of the RTL, so ``scripts/four_state.py`` simulates the RTL as Yosys
elaborates it, which is more pessimistic than the source. The netlist run has no such limit. ``scan_out`` is not
judged in it, because after scan insertion it shows chain data that has no reset.

Flow
----

Tie cells
~~~~~~~~~

Tie cells are shared after global placement, at most 8 loads within 10 um of each
(``runs/constant_registers.rst``). The clock-tree stage still gives each new clock gate its own tie cells, 189 of
each constant in ``sign_4f47d60`` (378 of its 507 tie cells, against 1,453 in ``sign_b338a54``), which the rule
does not cover.

CI time
~~~~~~~

``make test`` through ``.ci/run`` passed in 12.0 minutes from a fresh clone of 4f47d60, in 11.7 minutes from one of
ecb0695, in 11.8 minutes from one of 5b04d79 and in 12.0 minutes from one of f79a9f5, each with an empty HOME and
build folder; beside the first, second and last, ``make signoff`` ran on the same machine. The project's CI passed
in 814 s (13.6 minutes) at commit 4b52198, with the six extra runs of the port faults and 23 runs in the mutants
check. ``.ci/run`` passed in 16.0 minutes from a fresh clone of 76b1c33 with an empty HOME and build folder, with
nothing else running on the machine; its mutants check took 12.0 minutes of it. It was 39.7 minutes at 0c9f6d9, when global
placement took 27 of them: its first timing-driven round took out the synthesis buffers one by one, and its
routability rounds never reached their target because of one tile column at the frame banks' pins
(``runs/place_rounds.rst``). The mutants check (11.7 minutes) is now the longest step. The three bench runs of the later port
faults (``loss_hunt``, ``missed_hunt``, ``reset_disable``, the last as long as the workload) add to it, and ``.ci/run``
has not been timed since they came.
