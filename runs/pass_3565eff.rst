Physical pass with the settled netlist and the scripted clock distribution
=========================================================================

Run ``pass_3565eff`` is ``make route ROUTE_END_ITERATION=1`` in a fresh clone of commit 3565eff with an empty build
folder, at 12 threads, with ``MALLOC_ARENA_MAX=4`` in the environment. Against ``clean_97a5b5f`` it carries

* synthesis with ``-keepdc`` (90b1583), so that the rtl check pairs every register;
* the counter bank's own adders for ABORTS, LENGTH and BUFFER (12a0627, ``bank_demand.rst``);
* the scripted clock distribution (139649a, ``cts_trunks.rst``);
* the scan order that keeps the flops of one clock gate together (115d945).

A make test in another clone, niced, ran beside it until placement.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_97a5b5f`` (``clean_1eba415`` up to the tree)
     - ``pass_3565eff``
   * - synthesis cells
     - 103,644
     - 104,577
   * - placement setup WNS 1g / d2 / d4 (ps)
     - +173 / +85 / +278
     - +168 / +63 / +253
   * - clock tree: insertion clk_1g / clk_d2 / clk_d4 (latest, ps)
     - 498 / 493 / 520
     - 343 / 343 / 362
   * - clock tree: skew over the three clocks (flow's two-corner report)
     - 138.7 ps
     - 136.6 ps
   * - hold cells after the tree
     - 10,378
     - 5,148
   * - clock tree setup WNS 1g / d2 / d4 (ps)
     - +131 / +42 / +157
     - +164 / +29 / +159
   * - design area after the tree
     - 23,894 um2 (58%)
     - 22,978 um2 (55%)
   * - global route: extra iterations, wirelength
     - 15, 1,176,916 um
     - 2, 1,072,325 um
   * - hold cells on the global routes
     - 842
     - 183
   * - global route after repair, setup WNS (ps)
     - +80 / +0.0 / +117
     - +174 / +17 / +136

Global routing's usage over the counter bank (``scripts/grt_usage.py``, the window of the middle 90% of the bank's
counter flops) fell on every layer, most on the upper ones:

.. code-block:: text

                 clean_97a5b5f                        pass_3565eff
   M2  window use  91.0%, full tiles 40.8%     window use  86.6%, full tiles 29.9%
   M3  window use  92.4%, full tiles 41.6%     window use  87.4%, full tiles 27.2%
   M4  window use  75.5%, full tiles 14.2%     window use  57.1%, full tiles  3.5%
   M5  window use  85.1%, full tiles 25.3%     window use  72.2%, full tiles 10.5%
   M6  window use  74.8%, full tiles 15.4%     window use  56.5%, full tiles  4.9%
   M7  window use  71.2%, full tiles  7.4%     window use  60.4%, full tiles  3.3%

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32952.      (iteration 0)
   [INFO DRT-0267] cpu time = 02:01:38, elapsed time = 00:13:53, memory = 17764.35 (MB), peak = 18771.48 (MB)
   [INFO DRT-0199]   Number of violations = 3936.       (iteration 1)
   [INFO DRT-0267] cpu time = 02:03:53, elapsed time = 00:14:39, memory = 18537.54 (MB), peak = 20261.03 (MB)

.. list-table::
   :header-rows: 1

   * - iteration
     - ``clean_97a5b5f``: faults, time, peak memory
     - ``pass_3565eff``: faults, time, peak memory
   * - 0
     - 45,731, 22 min 45 s, 39.5 GB
     - 32,952, 13 min 53 s, 18.8 GB
   * - 1
     - 8,080, 33 min 26 s, 43.7 GB
     - 3,936, 14 min 39 s, 20.3 GB
   * - 2
     - 7,015, 27 min 5 s, 43.7 GB
     - (not run in this pass)

The faults no longer gather over the bank: ``scripts/drc_bins.py`` finds 805 of the 3,936 (20%) in the bank's
window and 843 in the old fixed window (x 60 to 100, y 20 to 140 um), against 4,281 of 7,015 (61%) there before.
The busiest 10 um tile holds 54 faults (252 before), and the ten busiest hold 11.9%.

Memory: in ``clean_97a5b5f`` the router's memory grew with its progress through iteration 0, from 5.6 GB before
routing to 15 GB at 10% and 37 GB at the end, and reached 43.7 GB in iteration 1. Here it stayed between 15 and 20
GB. Two things changed at once, so this run does not separate them: glibc's malloc was held to four arenas
(``MALLOC_ARENA_MAX=4``; with one arena a thread, memory freed by one worker is kept in its arena), and the
router had a third fewer faults to carry. Runtime fell as well, so the arena limit did not slow the twelve threads.

Routed timing
-------------

The route stage's own report first read ``clk_d2 no paths`` and counted 2,000 of 3,382 clk_1g sinks: it read the
constraints before the 191 gates of free branches had their enables freed, and OpenSTA passes no edge through a
gate held on. Fixed in bd04d18. The same database read in a session that frees them first (flow's extraction,
SS and FF loaded together, 5% OCV):

.. code-block:: text

   clk_1g     WNS     0.168 ns      hold WNS    -0.002 ns  failing endpoints 1
   clk_d2     WNS     0.040 ns      hold WNS     0.003 ns
   clk_d4     WNS     0.142 ns      hold WNS     0.001 ns
   clk_1g        3382     257.8     348.5      90.7
   clk_d2        2760     226.2     351.4     125.2
   clk_d4       10009     235.1     370.0     134.8
   all                    226.2     370.0     143.8

Insertion stays inside its limits after routing on every clock. The skew reads 143.8 ps in this two-corner session,
which reads the divided clocks about 30 ps early at SS (``cts_trunks.rst``); a one-corner reading was not made here.
Hold is -2 ps at one clk_1g endpoint in this estimate (repair had left every endpoint at +10 ps or more on the
global routes); the ECO stage is meant for such misses and has not run.

Route to the stock limit
------------------------

The router then ran again from the same global route, with the stock limit of 64 iterations (``make route
ROUTE_END_ITERATION=`` in the same clone at bd04d18, 12 threads, ``MALLOC_ARENA_MAX=4``). Its first two iterations
repeated the ones above exactly, and it converged:

.. code-block:: text

   iteration 0            32,952
   iteration 1             3,936
   iteration 2             2,718
   iteration 3                70
   iterations 4 and 5         13   (guide tiles)
   iteration 6                 0   (stubborn tiles)
   [INFO DRT-0267] cpu time = 06:08:37, elapsed time = 00:40:20, memory = 18145.04 (MB), peak = 20023.40 (MB)

The route stage's own timing on the converged route (flow's extraction, both corners in one session, read after
the gate enables are freed):

.. code-block:: text

   clk_1g     WNS     0.166 ns      hold WNS    -0.000 ns  failing endpoints 1
   clk_d2     WNS     0.040 ns      hold WNS     0.003 ns
   clk_d4     WNS     0.143 ns      hold WNS     0.002 ns
   all                    226.2     370.1     143.9        (insertion min, max and skew, ps)

So ``make signoff`` now routes to the stock limit. Fill, signoff and the project's scripts have not run on this
converged route; its DRC and LVS are the first things the next full run will show.

Signoff on the two-iteration route
----------------------------------

``make finish`` made the final database of this route, and ``signoff run signoff/mcp.toml --only lock,equiv,rtl,
structure,crossings,parasitics,slack,clocks,electrical -j 4`` ran on it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 489 s
   FAIL  electrical   13 of 14 items passed, 516 s
           fail pending/slew/*: nothing fails under the pending row mcp:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 522 s
   FAIL  slack        34 of 36 items passed, 524 s
           fail hold/func/FF: -0.001608 ns (at least 0), u_deskew.g_write[4].u_write.write_pointer[0]_reg/QN to
           g_deskew[4].u_deskew_ram.u_macro/waddr_in[0]; 1 of 33726 endpoints miss, by 0.001608 ns in all
           fail hold/shift/FF: the same endpoint
   FAIL  clocks       16 of 17 items passed, 2957 s
           fail pending/slew/*: nothing fails under the pending row mcp:clocks:slew/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.039999 hold_slack_ns=-0.001608

The register comparison and equivalence pass with the copied and tied-high clock gates. Clock slew, signal slew and
capacitance pass, so their pending rows are removed; setup passes at every corner in both modes; hold misses by
1.6 ps at one deskew RAM address pin at FF, now on the pending list. The clock-tree script with signoff's parasitics
of this run:

.. code-block:: text

   SS  clk_1g 257.8-348.6, clk_d2 256.6-351.4, clk_d4 264.2-369.9 ps; skew 113.4 ps (limit 80)
   FF  clk_1g 173.8-239.2, clk_d2 174.4-237.6, clk_d4 179.1-251.1 ps; skew 77.3 ps
   CLOCK TREE FAIL   (SS skew)

Insertion is met on all three clocks; skew is met at FF and missed by 33 ps at SS.

Not checked on this route: DRC, LVS, routing, antenna, power and IR, the bench checks on its netlist, the scan shift
and four-state scripts, the cell mix.
