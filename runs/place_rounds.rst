Global placement time and its routability rounds
================================================

Global placement (``flow/mcp/place_global.tcl``) runs ``global_placement -timing_driven -routability_driven`` on
about 105,600 movable cells. In ``sign_b338a54`` it took 27 minutes of the 39.7-minute CI run, and it ran 21
routability rounds without ever reaching the placer's target. We read that run's log and database, then ran the
stage and the legalizing placement stage again from the run's ``3_pdn.odb`` at 4 threads, four times:
``rounds_base`` with the stock script, ``rounds_strip_west`` and ``rounds_unbuffer`` as steps towards the fix,
and ``rounds_final`` with the change as it stands. Global routing and the later stages were not run on any of them.

Where the time goes
-------------------

Placement gave the same result at 4 and at 12 threads. The stock script at 4 threads (``rounds_base``) repeated every
figure of ``sign_b338a54``, down to the iteration count and the HPWL. A time stamp on each log line split its 26.1
minutes as follows:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - Nesterov iterations up to the first timing-driven round
     - 0.6
   * - first timing-driven round (repair_design, then the rebuffering pass)
     - 20.2
   * - 21 routability rounds, about 80 iterations and one congestion estimate each
     - 2.7
   * - second timing-driven round and the last iterations
     - 1.7
   * - scan stitching, port buffers, writing the database
     - 0.9

The first timing-driven round runs on one core. Its rebuffering pass takes out 9,902 buffers, nearly all of the
9,381 that synthesis left plus those that repair_design had just added:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
       final |     -2.5% |    9902 |     2578 |         0
   [INFO GPL-0107] Timing-driven: repair_design delta area: -452.685 um^2 (-2.74%)

Each row of its progress table (9,600 pins) took 40 to 130 s, in step with the buffers removed in that row. The second
round's pass covers the same 96,090 pins and removes 2,846 buffers in 1.5 minutes. So the rounds are not where the
time is. The stage is slow because the placer removes the synthesis buffers one by one.

Why the rounds never reach the target
-------------------------------------

Each round compares a weighted congestion (the mean of the top 0.5% and top 1% tiles of the placer's RUDY estimate,
GPL-0047) with the target of 1.01. It starts at 1.205 and creeps down to 1.0425 by round 18, and the loop ends after
three rounds without a new minimum:

.. code-block:: text

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2048      (round 1)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0425      (round 18)
   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

We dumped the estimate of the run's ``4_global.odb`` from the GUI's RUDY heat map (``gui::dump_heatmap`` under an
offscreen Qt), on the same 0.57 um tiles. One column of tiles, x 150.50 to 151.07 um, holds 406 of the 505 tiles over
100%, with a mean of 187% and a peak of 270% over the whole height of the block. That column alone makes the top
0.5%. Without it, the weighted figure of the same placement would be 0.93, under the target.

The column is the pin line of the two frame banks. Both face west at x = 150.68 um, and between them (y 43.1 to 208.6
um) that line runs through open core. The placer puts the bus drivers and the repair buffers right on it, above or
below the bank they serve. Of each bank's 138 signal nets, 135 have a box narrower than 1.2 um (median width 0.2
to 0.3 um) and taller than 20 um, for example ``u_frame_ram1.u_macro/addr_in[7]`` driven from (149.9, 98.4) um. RUDY
spreads each net over its box, so it puts about 270 vertical wires into one tile column. A global router would
spread them over several um. Inflating cells in that column cannot widen the boxes, because the pins fix both their
x and their height, so the estimate stayed above the target through every round.

Fix
---

- **Synthesis buffers.** They are removed with ``remove_buffers`` before global placement. The clock root's buffer
  stays, because the clock trees start at it. The stock ORFS flow also does this ahead of timing-driven placement.
  Repair then adds the buffers that slew and capacitance need (3,828 in ``rounds_final``), and the first round
  takes 1.3 minutes.
- **Bus strip.** During global placement, cells are kept out of a strip on each side of the banks' pin line, from
  the south bank's top to the north bank's bottom. Each side is as wide as one bank's bus on the vertical signal
  layers. That is 138 wires over M3, M5 and M7 (64.2 tracks per um), counted at the two thirds of those tracks that
  global routing keeps after its layer adjustments (M3 0.45, M5 and M7 0.25), which gives 3.22 um. The strip is
  taken out before the database is saved.

A first attempt (``rounds_strip_west``) put the strip on the west side only. The drivers then settled just east of
the line, so the column stayed as hot (mean 153%). That attempt, and the one that followed with the buffer removal
(``rounds_unbuffer``), are in the table.

Results
-------

Every run started from ``3_pdn.odb`` of ``sign_b338a54``. Timing is the placement stage's own report (setup at SS,
ideal clocks) on ``4_place.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_b338a54`` (12 threads)
     - ``rounds_base`` (stock, 4)
     - ``rounds_strip_west`` (4)
     - ``rounds_unbuffer`` (4)
     - ``rounds_final`` (4)
   * - global placement stage, minutes
     - 27.0
     - 26.1
     - 26.3
     - 4.7
     - 5.1
   * - first timing-driven round, minutes
     - not timed
     - 20.2
     - about 21
     - 1.3
     - 1.3
   * - routability rounds (iterations)
     - 21 (1,701)
     - 21 (1,701)
     - 12 (1,000)
     - 4 (385)
     - 4 (385)
   * - weighted congestion in round 1, best round
     - 1.205, 1.0425
     - 1.205, 1.0425
     - 1.105, 1.0782
     - 1.204, 1.2037
     - 1.043, 1.0431
   * - routability inflation
     - +4.27%
     - +4.27%
     - +0.52%
     - 0
     - 0
   * - final overflow, HPWL (um)
     - 0.0999, 578,917
     - 0.0999, 578,917
     - 0.0995, 569,407
     - 0.0998, 556,305
     - 0.0991, 559,665
   * - final weighted congestion (GPL-1005)
     - 1.4175
     - 1.4175
     - 1.2512
     - 1.2593
     - 0.9990
   * - RUDY at the pin line, mean / peak / tiles over 100%
     - 187% / 270% / 406
     - same
     - 153% / 243% / 379
     - not measured
     - 82% / 165% / 112
   * - HPWL after detailed placement (um)
     - 661,392
     - 661,392
     - 648,715
     - 633,722
     - 639,102
   * - setup WNS 1g / d2 / d4 (ps), TNS
     - +168 / +63 / +253, 0
     - +168 / +63 / +253, 0
     - +177 / +74 / +254, 0
     - +190 / +28 / +255, 0
     - +167 / +15 / +251, 0
   * - clk_d2 endpoints under 100 ps of slack
     - not counted
     - 43
     - not counted
     - not counted
     - 372
   * - floorplan rules on 4_place.odb
     - 15 of 15
     - not checked
     - 15 of 15
     - 15 of 15
     - 15 of 15

With the bus strip, the first round read 1.043 instead of 1.205. The remaining top tiles lie at the deskew macros (238
of the top 0.5%, most of them at the east column), at the context RAMs' pin edges (185) and within the banks' own height, where the
strip does not reach (112 tiles over 100% in the column). The target is still missed by 0.033, so the loop ends
after four rounds without inflating any cell. The rounds now take about 30 s.

Open points
-----------

- clk_d2 has less slack after placement once the synthesis buffers are gone (+15 and +28 ps against +63 ps, with
  372 endpoints under 100 ps against 43). The worst path runs from ``u_byte_order.g_emit[0].u_emit.channel[3]_reg``
  to ``u_deskew.g_align[1].u_align.read_pointer[55]_reg`` through about 40 cells. The run with the buffers kept
  did not lose any slack, so the loss comes from the removal. The clock tree, global routing and their timing repair
  were not run on these databases. Whether repair wins the slack back, and at what area and hold-cell cost, is not
  known. That must be checked before the change is taken.
- The strip was not run without the buffer removal, so its effect alone on the round count at the stock netlist was
  not measured. ``rounds_unbuffer`` and ``rounds_final`` differ only in the strip.
- No global route was run, so the lack of routability inflation in both runs with the buffer removal is not
  confirmed against the router.
- ``make test`` through ``.ci/run`` was not run. The CI time is expected to drop by about 21 minutes, but that is
  not a measurement.
