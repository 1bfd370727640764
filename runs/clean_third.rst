make signoff from a fresh checkout, third try
=============================================

Run ``clean_97a5b5f`` is ``make signoff`` in a fresh clone of commit 97a5b5f, started at 09:49 with the machine to
itself. Its build folder is the one of ``clean_1eba415`` (``clean_second.rst``): the flow redoes a stage only when the
content of its inputs changes, and nothing up to the clock tree changed between the two commits, so synthesis,
placement and the clock tree database were kept from that run. Floorplan and power grid ran again (their stamps had
been rewritten by a make bug fixed in 97a5b5f) and gave byte-identical databases, so placement was not redone.

Against ``clean_1eba415`` the run has

* global routing as a stage of its own (``flow/mcp/grt.tcl``, ``6_grt.odb``), so that detailed routing can start
  again from its database;
* ``trim_hold_cells`` after hold repair on the global routes: each endpoint with negative setup slack whose driver is
  a hold cell gets that cell swapped for the next smaller one (HB4 to HB1), and the smallest taken out;
* the router stopped after its third iteration (``ROUTE_END_ITERATION`` 2 in the ``signoff`` target), since at 30 to
  40 minutes an iteration a route to the stock limit of 64 does not end within a working session.

Global routing and repair
-------------------------

Global routing and every repair before the trim repeated ``clean_1eba415`` exactly (15 extra iterations, no overflow,
842 hold cells on the global routes). The trim then needed three passes:

.. code-block:: text

   hold trim pass 1: 26 endpoints under 0 ps of setup, 26 hold cells made smaller, 0 taken out
   hold trim pass 2: 13 endpoints under 0 ps of setup, 13 hold cells made smaller, 0 taken out
   hold trim pass 3: 1 endpoints under 0 ps of setup, 1 hold cells made smaller, 0 taken out
   hold trim pass 4: 0 endpoints under 0 ps of setup, 0 hold cells made smaller, 0 taken out

.. list-table::
   :header-rows: 1

   * - stage (SS, OCV, flow's estimate)
     - setup WNS (ps, 1g / d2 / d4)
     - hold
     - other figures
   * - global route, after repair, ``clean_1eba415``
     - +80 / -64 / +117
     - -15.5 ps on 1 clk_d2 endpoint
     - \-
   * - global route, after repair and trim, this run
     - +80 / +0.0 / +117 (worst +0.4 ps)
     - -15.5 ps on 1 clk_d2 endpoint (the same one)
     - 1,174,538 um; insertion with derates 393 to 545 ps over all three clocks, skew 151.6 ps

The trim gave back all of clk_d2's setup and cost no hold below the margin elsewhere: the one hold miss is the
endpoint that had no setup room before the trim.

Detailed routing
----------------

Detailed routing started at 10:19 at 12 threads, from ``6_grt.odb`` in a session of its own (pin access is computed
again there, three minutes).

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations left
     - peak memory
   * - 0
     - 22 min 45 s
     - 45,731
     - 39.5 GB
   * - 1
     - 33 min 26 s
     - 8,080
     - 43.7 GB
   * - 2 (the last of this pass)
     - 27 min 5 s
     - 7,015
     - 43.7 GB

The three iterations took 1 h 23 min in all, seven minutes less than the same three in ``clean_1eba415``, which
left 6,923. The antenna check found no net (the kit's technology LEF has no antenna rules). Fill, GDS and the final
netlist followed in two minutes (560,368 filler cells, 58% utilization).

Where the router's faults are
-----------------------------

``scripts/drc_bins.py build/mcp/reports/6_route_drc.rpt 10 15`` bins the router's report by layer and by 10 um tile:

.. code-block:: text

   7015 violations in build/mcp/reports/6_route_drc.rpt
   by type: Lef58EolKeepOut 3298, Metal Spacing 1695, Lef58SpacingEndOfLine 679, Short 614, Recheck 433,
            Lef58CutSpacingTable 289, Cut Short 5, Corner Spacing 2
   by layer: M2 3898, M3 1647, M4 830, M5 161, M1 145, V3 142, V4 134, M6 29, V6 13, M7 11, V5 3, V2 2
   256 tiles of 10 um hold violations; the 15 with the most:
     x     90-100    y     60-70     252
     x     80-90     y     50-60     246
     x     80-90     y     40-50     194
     ...
   those 15 tiles hold 2562 (36.5%)

The window x 60 to 100 um, y 20 to 140 um (11.6% of the core, the management port's counter bank) holds 4,281 of
the 7,015 faults (61%), by the same report read with a one-off filter. The faults are a local density problem of the
counter bank, not one of the whole block: the next pass should spread that bank (placement padding or a lower
density over it) and be judged by global routing's congestion there and by this binning after the first router
iteration.

Routed timing (flow's extraction)
---------------------------------

``route.tcl`` extracts the routed database with the kit's rules and times it at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage (SS, OCV, flow)
     - setup WNS (ps, 1g / d2 / d4)
     - hold
     - insertion with derates, skew
   * - routed, three router iterations
     - +69 / +3 / +129
     - -8.9 ps on 1 clk_d2 endpoint
     - 369 to 463 (clk_1g), 386 to 508 (clk_d2), 394 to 537 ps (clk_d4); 167.9 ps over all three

Whole signoff run
-----------------

``make signoff`` then ran ``signoff run signoff/mcp.toml -j 12 -D build=build/mcp`` on the final database (11:50 to
13:04, 74 minutes at 12 jobs; rtl took 36 minutes, the timing audits 61 and routing 71, side by side). It ended:

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 21 passed; failed: rtl, drc, slack, clocks; open: routing, lvs, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, structure, placement, macros, grid,
       corners, parasitics, power, ir, exceptions, constrained, sdc, goals
     - pass
     - bench 0.9615 words a cycle, latency 13.25 cycles; lines 99.5%, branches 98.6%; mutants 29 of 30, 19 of 20;
       power 68.3 mW at TT; drop 0.92%
   * - slack
     - fail (36 of 37)
     - every corner and mode met: setup +3.4 ps (func, SS), hold +22.6 ps (SS), +12.2 ps (TT), +1.2 ps (FF), the
       same in shift mode; the one failing item is the pending row for shift-mode hold, which has nothing under it
       now (the 30 ps port margin of 0d1be3a closed it)
   * - clocks
     - fail (14 of 17)
     - clock slew at TT 63.8 ps on 3 of 16,096 pins (215 in ``signoff_first``); port skew passes now (the counter
       inside a chain, 9c756d7), so its pending row has nothing under it
   * - electrical
     - open (11 of 13)
     - slew at SS on 2 data pins, worst 0.325 ns against 0.32 (58 scan-enable pins in ``signoff_first``)
   * - rtl
     - fail (4 of 7)
     - outputs now agree (the pending row has nothing under it); 2,433 of 16,088 registers and 241 of 1,891 macro
       inputs differ, with 50 unmatched registers on each side
   * - drc
     - fail (3 of 16)
     - 9 rules, 290 markers (M4.S.2 124, M4.AUX.3 58, M4.S.1 32, V4 36, M5.S.2 26, V6 9, M7.S.2 2, V5 2, M2.S.6 1),
       all in the routing's fault areas; four pending rows (M3.W.1, M6.S.2, V3.S.1, V3.S.2) have nothing under them
   * - routing
     - open (4 of 39)
     - 5,885 faults by signoff's count
   * - lvs
     - open (6 of 7)
     - 305 shorts (588 in ``signoff_first``), no open
   * - record
     - open
     - no row in ``runs/signoff.csv``; a first pass with the router stopped early is not recorded

The pending list was brought up to date from this run after it ended (rows with nothing under them removed, figures
renewed, M7.S.2 added).

Own checks
----------

.. code-block:: text

   step                 verdict    exit  detail
   flow                 PASS       0
   signoff              FAIL       1     SIGNOFF FAIL mcp (not signed off): 21 passed; failed: rtl, drc, slack, clocks; ...
   four_state           PASS       0     FOUR-STATE PASS
   four_state_netlist   PASS       0     FOUR-STATE PASS
   scan_shift           PASS       0     SCAN SHIFT PASS
   clock_tree           OPEN       1     CLOCK TREE FAIL; signoff/pending: ...
   clock_pairs          FAIL       0     CLOCK PAIRS PASS; passes, so its row in signoff/pending must go
   cell_mix             PASS       0     CELL MIX PASS
   failing_cases        PASS       0
   SIGN-OFF SUMMARY FAIL, not passed: signoff clock_tree clock_pairs

* Scan shift: 16 chains, 16,093 flops, 1,005 to 1,006 flops a chain, 1,070 shift cycles, every bit compared.
* Clock tree (``scripts/check_clock_tree.py`` with signoff's parasitics): at SS with OCV, clk_1g 285.9 to 463.3 ps
  (limit 350), clk_d2 407.1 to 508.1 ps (420), clk_d4 266.1 to 536.9 ps (420); skew over all three 270.8 ps at SS
  and 185.4 ps at FF (limit 80). Clock-gate pins count as sinks, which gives the early ends (266 ps at a gate of the
  configuration block). The divider counter's two flops, its lockup latch and the root clock gate are left out, each
  with its stated reason.
* Clock pairs: every pair in both modes at SS and FF meets setup and hold; the smallest is func FF hold +1 ps at a
  counter's scan input, and shift FF hold +6 ps at a deskew RAM's write address. Its pending row is removed since.
* Cell mix: 57.91% utilization; SLVT 3,640 of 116,759 cells (3.12%, limit 32%), the clock tree cells.
* The failing cases of every own check failed as they must.

This is the first ``make signoff`` that ran every step to the end. Its misses are each on ``signoff/pending``.

After the pending list was brought up to date, ``signoff run signoff/mcp.toml --only lock,drc -j 12 -D
build=build/mcp`` on the same final database (commit 2afa021) gave lock PASS and drc OPEN (9 failing rules, each on its
pending row): ``SIGNOFF PARTIAL``. slack, clocks and rtl were not run again, so their removed rows are not yet seen to
pass.
