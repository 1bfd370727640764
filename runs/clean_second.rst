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

Detailed routing started at 06:48 at 12 threads.
