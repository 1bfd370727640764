Full pass from an empty build folder with the skew stage
=======================================================

Run ``clean_d44783c`` is ``make signoff SIGNOFF_RECORD=--record`` at 12 threads in a fresh clone with an empty build
folder. How it was started, so that what it ran is plain:

* ``make place`` was started first in the fresh clone at commit a10b827 (05:40), while the skew stage was being tried
  on the databases of ``clean_4225436`` (run ``skew_flavours``). Commit d44783c (the skew stage) was pulled into the
  clone before placement ended; it changes no input of the stages up to placement.
* ``make signoff SIGNOFF_RECORD=--record`` was started in the same clone and build folder at d44783c (06:19); the
  stages up to placement were kept by their content stamps, so the clock tree, global and detailed routing, the skew
  stage and everything after ran in this invocation.
* While the router ran, commit bdfde1e (the ECO's shift-mode session, ``flow/mcp/eco_shift.tcl``) and later c3a6604
  (the pending row below) were pulled into the clone. bdfde1e changes ``flow/mcp/eco.tcl`` and adds
  ``flow/mcp/eco_shift.tcl``; no input of a stage that had already run changed, and the ECO stage ran with them.
* ``handoff/`` was refreshed from this run's views as soon as the views stage had written them and before the signoff
  step read them (``cp`` of the three files that ``make handoff`` copies, by a watcher script outside the
  repository); the committed ``handoff/`` files are those copies.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 05:45
     - 104,577 cells
   * - placement
     - 06:17
     - 32 minutes
   * - clock tree
     - 06:26
     - 5,148 hold cells; the same tree figures as ``clean_4225436`` at this stage (skew 106.5 ps in a one-corner
       session)
   * - global route
     - 06:56
     - no overflow after extra iterations, 179 hold cells, setup +166 / +15 / +100 ps
   * - detailed route
     - 07:59
     - 33,003 / 4,028 / 2,795 / 52 / 7 / 3 / 3 / 0 faults; routing 41.6 minutes, peak 20.2 GB
   * - skew stage
     - 08:01
     - 397 of 2,700 clock cells slowed; skew at SS 136.0 to 94.2 ps (see below)
   * - ECO, functional and shift
     - 08:05
     - 8 cells to RVT in the functional session, none needed in the shift session (shift hold +7 ps in the flow)
   * - fill, views
     - 08:16
     - views at SS and FF, each from its own session

Not the same route as ``clean_4225436``
--------------------------------------

The netlist and the thread count were those of ``clean_4225436``, and the placed netlists are equal, but the placed
databases are not: two cells differ (one orientation, one flop moved by a site). After the clock tree 199 cells
differ, and global routing gave other routes. A one-corner SS reading at global route put the counter bank's clk_d4
taps 5.6 to 7.8 ps later than in ``clean_4225436``, and one tap (``clock_trunk_a_0010_twin1``) 18.6 ps later at its
latest sink, where the tap driver's net to its gates came out longer (gate clock pins at 307 ps against 295). So the
flow does not repeat a run exactly at a fixed thread count, against what earlier records found.

The skew stage on this route
----------------------------

.. code-block:: text

   all                    249.8     385.8     136.0      (before, SS alone, route SPEF)
   flavour balance: floor 308.8 ps, 2700 clock cells, 397 slowed in 459 steps
   clk_1g        3382     290.9     348.5      57.6
   clk_d2        2760     310.6     385.0      74.5
   all                    290.9     385.0      94.2

The latest sink is 385.8 ps (370.1 on the route of ``clean_4225436``). The stage can only slow branches: to reach
80 ps, clk_1g's earliest sink would have to rise to 305.8 ps while its latest stays under 350 ps, and clk_1g's own
spread after the stage is 57.6 ps. The divided clocks were raised to the floor of 308.8 ps, which the skew does not
need once clk_1g can't follow; that is a weakness of the stage (it adds hold risk and nothing else).

Sign-off
--------

``signoff run signoff/mcp.toml --record -j 12``: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
levels, faults, and record (this run wrote ``runs/signoff.csv``). Among them slack 36 of 36 (setup +47.9 ps, hold
+4.1 ps), drc 3 of 3, lvs 7 of 7, routing 6 of 6, clocks 16 of 16, equiv, rtl, gatesim 24 of 24, bench 16 of 16,
mutants, ir, power (65.4 mW), rebuilt 3 of 3.

The project's own checks (``build/signoff/summary.txt``):

.. code-block:: text

   flow                 PASS
   signoff              PASS   SIGNOFF PASS mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   four_state           PASS   four_state_netlist   PASS   scan_shift   PASS
   clock_tree           OPEN   CLOCK TREE FAIL; signoff/pending: skew at SS 94.1 ps ...
   clock_pairs          PASS   cell_mix             PASS
   views_abstract       PASS   views_liberty        PASS   failing_cases        PASS
   SIGN-OFF SUMMARY OPEN, not passed: clock_tree

``scripts/check_clock_tree.py`` with signoff's parasitics:

.. code-block:: text

   SS  clk_1g 290.9-348.5  clk_d2 310.4-384.9  clk_d4 308.9-384.6   skew 94.1 ps (limit 80)
   FF  clk_1g 185.3-235.1  clk_d2 192.4-248.3  clk_d4 199.1-261.9   skew 76.6 ps

So the block is not signed off: the skew at SS is the one miss, on the pending list with this figure.

Not checked in this run: whether a balance at the clock-tree stage would have kept this route's latest sink lower
(see ``skew_flavours.rst``, last section, for a scratch route that tried it).
