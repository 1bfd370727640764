Flow run of the hunt's window rule, to the views
================================================

Run ``flow_be2eaa2`` is ``make views THREADS=12 FLOW_THREADS=12`` in a fresh clone at commit be2eaa2, with the thread
counts of ``make signoff``, from 15:39 to 17:54. It lays out the RTL mend of the tenth port fault (a late waiting
marker that never went stale). ``handoff/`` takes its views, so that the signing run of the commit that holds them
can pass signoff's ``rebuilt`` check. An earlier run of the first form of the mend, ``flow_0d792e5``, was stopped in
detailed routing (below).

The fault
---------

At 983dd4f an entry was late once its instance, or any instance from its own first marker, had sent the stale marker
limit of beats (16 OTUCn, 4 FlexO) in the hunt, and only a waiting marker that was not late could go stale. Every
marker after the hunt's first multiframe was late. When an instance lacked the markers of a hunt's first two or more
multiframes, the others went stale once and then waited at a late marker that never went stale, so the framer
aligned its instances one multiframe apart: every frame of a channel with bytes on both sides of the split failed
its FCS, and nothing counted it. The bench run ``stale_hunt`` has the four cases; on 983dd4f, run one case at a time:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - first failure on 983dd4f
   * - FlexO instance 4 starts at beat 12
     - cycle 855: ``channel 0: frame 0 starts 000000895b3c96f4 (5 bytes), expected e7b1b67921d52b27``
   * - FlexO instance 6 never sends three markers
     - cycle 1795: ``channel 0: frame 17 starts 000000000094ed76 (3 bytes), expected ba913df778c7a636``
   * - OTUCn slice 2 never sends three markers, 16-frame multiframes
     - cycle 5743: ``channel 1: frame 7 starts 0000c7ba23902974 (6 bytes), expected 30aabac382acbf31``
   * - the same with 256-frame multiframes
     - cycle 68503: ``response 2a10060000000001, expected 2a10060000000000`` (the seven other slices overrun while
       they wait, and the flush of that overrun realigns the framer)

The mend
--------

The hunt numbers its multiframes by windows of beats. The first marker written opens a window, which ends at the
clk_1g edge at which an enabled instance sends its beat of the limit since that marker, every beat counting whether
written or not. Every beat of that edge, on any instance, and every later one belongs to the next window, which the
next marker written opens. Each entry carries its window number (bits 57:48 of the deskew word, modulo 1024), and
the aligner registers the latest window taken on any instance; a waiting marker of an earlier window is stale. The
count from the window's first marker is never below an instance's count from its own first marker, so the own
counters of 63579dd went.

The first form of the mend (0d792e5) ended a window at the edge after the beat of the limit and moved only that
instance's own beat to the next window. With no skew and every marker the beat that ends the window (FlexO frames 4
to 7 never sent, or an OTUCn multiframe of 16 beats), a late instance's first marker comes in that same edge and
stayed in the old window, so the framer aligned it one multiframe behind. ``closing_marker`` has those hunts, and
each fails on 0d792e5 by itself:

.. code-block:: text

   FlexO enable:  cycle 5935: channel 0: frame 34 starts 00000000ffcae5ca (4 bytes), expected 275c68b90c66bb0c
   FlexO reset:   cycle 8815: channel 0: frame 60 starts 00000000780e8df1 (4 bytes), expected 7480c3a377719384
   OTUCn enable:  cycle 6783: channel 1: frame 18 starts 000000000000ecc0 (2 bytes), expected b7e5e198adcb1674
   OTUCn reset:   cycle 9263: channel 1: frame 25 starts 0000001b8a13e7d7 (5 bytes), expected b18ed616bf58abd3

be2eaa2 sends each writer's ending flag (a beat at the limit minus one, a term of flops) to the other instances in
the same cycle. The mutant check on 0d792e5 left one new survivor, bit 8 of the window number read back from
instance 3's deskew RAM stuck at 0, since no hunt reached window 256; ``long_hunt`` hunts past window 1,024 on both
framers and fails with bit 8 or bit 9 of that RAM's window stuck at 0 (scratch copies of the RAM model).

Bench, coverage and mutants at commit 575d8d3 (the RTL of be2eaa2 with the runs): all twelve runs of the design and
the seventeen extra runs pass, every run's vectors regenerate byte for byte, ``signoff run --only
design,bench,coverage,mutants`` passes with lines 99.514 % and branches 98.832 % (99.3 % and 98.1 % by the design's
own bench), mutants 96.7 % and 95.0 % (86.7 % and 95.0 % by the design's own bench), survivors 21 and 107.

Timing of the aligner
---------------------

In ``flow_0d792e5`` the aligner took the maximum of the windows in the cycle after the examine edge, and the stale
compare fed the read pointers through it:

.. code-block:: text

   Startpoint: u_deskew.g_align[1].u_align.hunt_window[1]_reg
   Endpoint: u_deskew.g_align[1].u_align.read_pointer[6]_reg
                             2304.3   data arrival time
                              -86.0   slack (VIOLATED)

at SS on the global routes before repair (-16.3 ps after it, the worst path of clk_d2). be2eaa2 takes the maximum
at the examine edge, from the read data, so the stale compare is a 10-bit equality of two registers. The results
are the same cycle for cycle, and every run's vectors and results are unchanged by it.

Stopped run flow_0d792e5
------------------------

``make views THREADS=12 FLOW_THREADS=12`` in a fresh clone of 0d792e5, from 14:19, stopped at 15:36 in detailed
routing when the late-start case above was found. Synthesis gave 108,169 cells. On the global routes the aligner's
stale compare was the worst clk_d2 path, -86.0 ps at SS before repair and -16.3 ps after it, with 811 clk_d2
endpoints failing before repair against 259 in ``flow_cf6461b``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 107,253 cells (104,267 in ``flow_cf6461b``)
   * - placement
     - setup at SS +88 / -90 / +284 ps on the estimate (+185 / -95 / +272 in ``flow_cf6461b``); the worst clk_d2 path
       is the byte order's row-ready path, as before
   * - clock tree
     - setup at SS +73 / +3 / +209 ps
   * - global route and hold sessions
     - setup at SS +16 / -74 / +197 ps before repair, +19 / +5 / +197 after it (+118 / -22 / +60 in
       ``flow_cf6461b``); the shift session added 5,559 hold cells (472.2 um2) and 123 larger masters (4,837 and
       394.1 um2 in ``flow_cf6461b``), the FF and SS sessions none
   * - detailed route
     - 0 violations after 31.5 minutes of routing, peak 20.7 GB; setup at SS +26 / +62 / +70 ps on the route's SPEF
   * - skew stage and ECO
     - FF list of 26 hold endpoints under 4 ps and 66 swap candidates, all 66 keep setup at SS; no setup endpoint
       under 10 ps at SS, so no swap to SLVT; after the ECO setup at SS +26 / +62 / +91 ps, hold at FF +4 / +6 / +4 ps
       (flow's reports)

The worst clk_1g path after the route starts at ``u_deskew.entry_drop_reg``, the register that drops the beats of
a queue clear, into a writer's holding register (+26.5 ps at SS). It was the same path in ``flow_cf6461b`` at +142
ps: each writer's ending flag now takes the flag of the beat, so that register drives the other writers' window
select as well.

Preview of every check
----------------------

``make signoff`` (no record option) in the same clone, with the new views copied into its ``handoff/`` and every stage
up to date, ran signoff and the project's checks on this run's build folder from 17:55 to 19:13:

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 16213, recorded as 15746 (within 315)
           fail synth_cells: 1.0724e+05, recorded as 1.0425e+05 (within 2.09e+03)
           fail wire_length_um: 8.7819e+05, recorded as 8.5868e+05 (within 1.72e+04)
   SIGNOFF FAIL mcp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The project's checks (``build/signoff/summary.txt``):

.. code-block:: text

   four_state           PASS       0     FOUR-STATE PASS
   four_state_netlist   PASS       0     FOUR-STATE PASS
   scan_shift           PASS       0     SCAN SHIFT PASS
   clock_tree           PASS       0     CLOCK TREE PASS
   clock_pairs          PASS       0     CLOCK PAIRS PASS
   clock_drift          PASS       0
   cell_mix             PASS       0     CELL MIX PASS
   views_abstract       PASS       0     VIEWS ABSTRACT PASS
   views_liberty        PASS       0     VIEWS LIBERTY PASS
   failing_cases        PASS       0
   SIGN-OFF SUMMARY FAIL, not passed: signoff

``record`` compares with ``runs/signoff.csv``, which holds the figures of ``sign_13e92be``. A signing run writes
that file and does not judge it. The figures, against ``sign_13e92be``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``sign_13e92be``
     - preview on ``flow_be2eaa2``
   * - cells after synthesis, placed cells
     - 104,254, 111,096
     - 107,240, 114,685
   * - registers
     - 16,310
     - 16,558
   * - cell area
     - 15,745.6 um2
     - 16,212.9 um2
   * - setup, func SS (signoff)
     - +17.1 ps
     - +26.5 ps
   * - hold SS / TT / FF, both modes
     - +13.4 / +7.2 / +4.05 ps
     - +12.8 / +6.8 / +4.06 ps
   * - skew over the three clocks, SS / FF
     - 76.9 / 72.7 ps
     - 76.0 / 67.7 ps
   * - latest sinks at SS, clk_1g / clk_d2 / clk_d4
     - 347.2 / 351.2 / 354.6 ps
     - 343.1 / 344.9 / 347.7 ps
   * - shift hold cells
     - 4,837 (394.1 um2)
     - 5,559 (472.2 um2)
   * - SLVT share
     - 2.87 %
     - 2.78 %
   * - power (TT, workload), IR drop
     - 66.5 mW, 0.93 %
     - 67.0 mW, 0.92 %
   * - coverage lines / branches, mutants all / control
     - 99.5 / 98.8 %, 96.7 / 95.0 %
     - 99.5 / 98.8 %, 96.7 / 95.0 %

What was not run
----------------

No signing run of this layout was made: ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of the commit that
holds these views is the next step. The preview ran on the flow's own build folder, so it does not show that the
layout rebuilds from the commit. The clock drift report reads all 65 taps more than 8 ps earlier on the route than
on the global routes' estimate, up to 31.7 ps, as in the runs before.
