Twin forks and the FF pass of the skew stage
============================================

Two changes after ``levels_scratch`` (``clock_levels.rst``), each tried on that run's databases before the signing run.
Both were run from the working tree that became the commit which adds this record; scratch build folders, 8 threads.

FF pass of the skew stage (run ``skew_ff_scratch``)
---------------------------------------------------

Input: the routed database and SPEF of ``levels_scratch`` (before its skew stage). The skew stage is now four one-corner
sessions (``flow/mcp/skew.tcl``): the SS trim, an FF trim bounded by the SS windows, the SS trim again and an FF
report. Figures from the stage's reports (``6_skew_*_clock.rpt``), ps with OCV:

.. list-table::
   :header-rows: 1

   * - session
     - corner
     - earliest
     - latest
     - skew
     - cells moved
   * - route, before the stage
     - SS
     - 269.0
     - 359.3
     - 90.3
     - \-
   * - SS trim (target 77)
     - SS
     - 282.4
     - 359.1
     - 76.7
     - 26
   * - the same, read at FF
     - FF
     - 172.3
     - 253.8
     - 81.5
     - \-
   * - FF trim (target 76)
     - FF
     - 177.8
     - 253.8
     - 76.0
     - 9
   * - SS trim again
     - SS
     - 282.4
     - 359.1
     - 76.7
     - 0

The FF trim's earliest sink had been ``g_engine[1].u_feed.entry_data[357]`` (clk_d2, 172.3 ps at FF); it moved two
tap drivers, a tap buffer, three gates and a leaf buffer, each from SLVT to LVT or RVT. Its estimate of the SS latest
below a moved cell ran to 351.6 ps at most, under the 415 ps cap of the divided clocks and the latest sink of all
(359.1 ps); the SS session after it found no sink over a cap and nothing under its floor. ``scripts/check_clock_tree.py``
on the result with the route's SPEF at both corners: 76.8 ps at SS and 75.9 ps at FF, CLOCK TREE PASS. Not run on this
database: the ECO, sign-off, and hold at FF after the extra moves (the ECO stage repairs hold after the skew stage in
the flow).

Twin forks (run ``forks_scratch``)
----------------------------------

The review of the built tree (design review row 27) found the twin legs of a quadrant sharing its depth-1 leg: 13
inputs on clk_d4's quadrant 00 against 2 on a quadrant without twins, 46.3 ps for the stage after it at global route
against 28 to 33 ps. Now the twin legs hang on twin forks: buffers of the depth-1 leg buffer's master at its place,
on its input net, each with at most four twin legs (``spread_twin_legs`` in the back-end procs). A path through a twin
keeps its ten cells. clk_d4 has 25 twin legs on 7 twin forks, clk_d2 2 on 1, clk_1g 4 on 2; the depth-0 legs of
clk_d4 now drive 5 and 6 inputs.

Input: the placed database of d44783c, as ``levels_scratch``; clock tree, global route and balance were run again.

.. list-table::
   :header-rows: 1

   * - figure
     - levels_scratch
     - forks_scratch
   * - clock-tree estimate, latest sink clk_1g / clk_d2 / clk_d4
     - 340.9 / 343.5 / 387.8
     - 339.9 / 346.4 / 362.3
   * - hold cells at the clock tree / at global route
     - 5,449 / 49
     - 5,316 / 79
   * - global route: overflow, setup clk_1g / clk_d2 / clk_d4
     - 0, +138 / +13 / +96
     - 0, +131 / +18 / +153
   * - global route, before the balance: earliest to latest sink
     - 235.1 to 346.0 (111.0)
     - 234.3 to 341.5 (107.2)
   * - after the balance: skew, clk_1g latest, floor
     - 67.9, 341.9, 278.0
     - 67.9, 340.9, 273.5
   * - clk_1g's spread after the balance, and the most it may be (342 less the floor)
     - 63.6 of 64.0
     - 67.3 of 68.5
   * - clock cells moved by the balance
     - 173
     - 124

The clock-tree stage now meets its 340 ps target on clk_1g, and clk_d4's latest sink at that stage comes down by
25.5 ps. At global route the gain is smaller (4.5 ps on the latest sink); clk_d4's latest sink is now in quadrant 01,
which has no twins, behind a depth-1 fork of two inputs and a depth-2 stage of 44.2 ps (the leg's wire). The margins of
the balance grow from 0.1 to 1.1 ps on clk_1g's cap and from 0.4 to 1.2 ps on its spread. Not run on these databases:
the detailed route and everything after it; the signing run is the first route with both changes.
