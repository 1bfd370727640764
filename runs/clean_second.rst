make signoff from a fresh checkout, second try
==============================================

Run ``clean_1eba415`` is ``make signoff`` in a fresh clone of commit 1eba415 with an empty build folder, started at
05:28 with the machine to itself. Against ``clean_78d363d`` (``clean_first.rst``) it has no lockup latch on the step
into the divider counter, the counter's lockup latch left to the legalizer with slots around the fixed root cells,
global routing at M2 0.5 and M3 0.45, and the bench's three new mutant checks.

Stages up to detailed routing
-----------------------------

Synthesis and placement repeated ``clean_78d363d`` exactly (103,644 cells, the same placed WNS). The floorplan and scan
rules (``scripts/floorplan_report.tcl`` and ``scripts/check_floorplan.py`` on a copy of the placed database) met all 15
rules, with 16 chains of 1,005 to 1,006 flops and 3 lockup latches.

.. list-table::
   :header-rows: 1

   * - stage (SS, OCV)
     - setup WNS (ps, 1g / d2 / d4)
     - hold
     - other figures
   * - placement
     - +173 / +85 / +278
     - \-
     - 52.6% placed, 21,968 um2
   * - clock tree
     - +131 / +42 / +157
     - +10 ps, 10,378 hold cells
     - insertion with derates 405 to 498 (clk_1g), 382 to 493 (clk_d2), 398 to 520 ps (clk_d4); 23,894 um2, 58%
   * - global route, before repair
     - +85 / -8 / +179
     - \-
     - no overflow after 15 extra iterations (8 minutes), 1,176,916 um; M2 47.8%, M3 59.7%, M4 28.3%, M5 40.6%
   * - global route, after repair
     - +80 / -64 / +117
     - -15.5 ps on 1 clk_d2 endpoint, 842 hold cells
     - insertion with derates 393 to 545 ps over all three clocks

The clock tree stage has no setup miss now: the -173 ps path of ``clean_78d363d`` is gone with its latch.

Hold repair on the global routes cost clk_d2 its setup. The worst path is the byte order's row-ready logic into a
deskew macro's read enable, where a hold cell went in front of the macro pin:

.. code-block:: text

     2317.3 v place4938/Y (BUFx2_ASAP7_75t_L)
     2454.9 v hold_delay_10567/Y (HB4xp67_ASAP7_75t_L)     137.6 ps
     2455.7 v g_deskew[5].u_deskew_ram.u_macro/ren_in (fakeregfile_128x64)

The repair allows a cell where the endpoint's setup slack, less the 20 ps reserve, covers the median cost of one cell
(83 ps in that round). An HB4 in front of a macro pin with a slow input slew took 138 ps, so the median understates
the cost on such pins. A repair that measures each endpoint's setup after the cells go in, and shrinks or removes
cells where it went negative, is the fix; it is not written yet.

Detailed routing and after
--------------------------

Detailed routing started at 06:48 at 12 threads. The first iteration took 30 minutes and left 45,650 violations,
against 64,076 after the first iteration of ``route_full`` (``route_first.rst``), which routed the heavier M2 and M3
of the old layer settings. M2 still carries most of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45650.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2052      0    330      0    295      0     52
   Metal Spacing      387   1916      0   2933      0    805      0    359
   Short                0   2480     78    954     27    639     56    422
   eolKeepOut           0  14139      0   1242      0   1400      0    282
   [INFO DRT-0267] cpu time = 05:39:16, elapsed time = 00:30:05, memory = 40200.49 (MB), peak = 42838.94 (MB)

The second iteration took 40 minutes and left 8,172, half the 16,070 that ``route_pass`` kept after the same two
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8172.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    541      0     74      0    105      0     20
   Metal Spacing      144    500      0   1142      0    189      0     54
   Short                0    360      5    192      0    125      1     22
   eolKeepOut           0   2850      0    302      0    495      0     96
   [INFO DRT-0267] cpu time = 07:36:52, elapsed time = 00:40:22, memory = 42449.23 (MB), peak = 47777.84 (MB)

The third iteration took 30 minutes and left 6,923 (2,433 end-of-line keep-out faults on M2, 982 spacing faults on
M3). At that pace the router needs many more iterations; the run was still routing when this record was written, at
08:35, so it has no routed timing, fill, GDS or sign-off figures yet.

The router's peak of 47.8 GB is at the machine's limit. A 16 GB swap file was added to the machine (outside the
repository) during the second iteration so that a peak does not end the run; the repository does not depend on it.
