First detailed routing of the block
===================================

Run ``route_full`` was ``make route FLOW_THREADS=8`` on the database of run ``cts_hold``, with the router set to its
stock limit of 64 iterations (commit 2de6d2a). Global routing, the repairs on it and the first router iteration
finished. The run was stopped ten minutes into the second iteration, so no database was saved.

Global routing and repair
-------------------------

Global routing left no overflow. Setup needed no repair, and the hold rounds of ``cts_hold.rst`` mended 1,166 endpoints
with 1,170 cells in two rounds.

.. list-table::
   :header-rows: 1

   * - global route (SS and FF, OCV)
     - clk_1g
     - clk_d2
     - clk_d4
   * - setup WNS before repair (ps)
     - +74
     - +15
     - +239
   * - setup WNS after the hold cells (ps)
     - +74
     - +15
     - +195
   * - hold WNS after repair (ps)
     - +10
     - +10
     - +10

Usage was 40.5% on M2, 53.3% on M3, 17% on M4, 26% on M5 and under 8% on M6 and M7, with 1,094,913 um of wire.
Insertion over all three trees was 380 to 544 ps with OCV, 164 ps apart.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64076.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
   EOL                  0      0   3134      0    948      0    394      0     43
   Metal Spacing      304      0   4062      0   6523      0    815      0    212
   Short                0      1   5203    219   3257     50    602     43    217
   eolKeepOut           0      0  19017      0   3454      0   1885      0    213
   [INFO DRT-0267] cpu time = 05:22:21, elapsed time = 00:41:40, memory = 39553.30 (MB), peak = 41042.57 (MB)

The first iteration took 42 minutes and 41 GB of the machine's 48, and left 64,076 violations, three quarters of them
on M2 and M3. The second iteration had done a tenth of its work after ten minutes. At that pace routing to the end
would take several hours, more than the session had left, and a second routing run beside it would not fit in memory.

Fix
---

The router is now stopped after its second iteration (``route_end_iteration`` 1 in ``flow/mcp/backend_setup.tcl``,
since the router counts its iterations from 0), so that the block reaches fill, GDS and a whole sign-off run with its
routing faults counted. This is a first-pass
setting, and it must go back to the stock limit for a clean route. The clock tree database was kept: that setting is
read only by the routing stages, so the stage's content stamp was written again by hand instead of running the tree
again.

What is left
------------

* M2 and M3 carry most of the faults. Not tried yet: higher global-route adjustments on M2 and M3 so that more wire
  goes to M4 and M5, cell padding in the densest regions, and fewer cells (the block is twice the estimated size).
* A clean route needs its own run of several hours, at 14 threads and with nothing else in memory.

First-pass route
----------------

Run ``route_pass`` is ``make route FLOW_THREADS=14`` with that setting (commit 1968125), on the same clock tree
database. Global routing and its repairs repeated the figures above exactly. The router's first iteration took 24
minutes at 14 threads and the second 36, with a peak of 47.6 GB. The stage took 76 minutes in all.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16070.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    974      0    337      0    147      0     21      0      1      0
   Metal Spacing      137   1292      0   2617      0    248      0     35      0      2      0
   Short                0   1069     34    691      9    221      5     29      0      0      0
   eolKeepOut           0   5010      0   1211      0    781      0    111      0      3      0
   [INFO DRT-0267] cpu time = 07:51:56, elapsed time = 00:36:13, memory = 41733.68 (MB), peak = 47586.04 (MB)

check_antennas found no net. With the flow's own extraction, read at both corners:

.. list-table::
   :header-rows: 1

   * - routed (SS and FF, OCV, extracted)
     - clk_1g
     - clk_d2
     - clk_d4
   * - setup WNS (ps)
     - +108
     - +26
     - +211
   * - hold WNS (ps)
     - +7
     - +5
     - -10 (7 endpoints)
   * - insertion at SS with OCV (ps)
     - 373 to 477
     - 365 to 467
     - 383 to 536

Skew over all three trees is 172 ps. Setup came out better than at global route on every clock.
