Clock tree stage with hold repair
=================================

Run ``cts_hold`` is ``make cts FLOW_THREADS=8`` on the placement of run ``place_lead`` (placed again from commit
70b5d0b), with the scripts of the commit that adds this record. It is the first clock tree stage to finish and save
``5_cts.odb`` on the block. It took 11 minutes.

Cause and fix
-------------

The earlier run of the same stage stopped in hold repair. ``repair_timing -hold`` found 8,129 endpoints under the
10 ps margin and printed no row of progress in 14 minutes. A stack sample showed it recomputing required times over the
whole block, which it does after each buffer. We stopped it. The hold misses were read on the balanced tree before
repair:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - endpoints under 0 ps
   * - clk_1g to clk_1g
     - 2,258
   * - clk_d4 to clk_d4
     - 2,000
   * - clk_d2 to clk_d4
     - 147
   * - clk_1g to clk_d2
     - 108
   * - clk_d2 to clk_1g
     - 95
   * - clk_1g to clk_d4
     - 70
   * - clk_d2 to clk_d2
     - 52
   * - other pairs
     - 4

The worst were tap inputs, whose input delay is taken from one tap register's clock pin while the capturing register
sits up to 64 ps later in the same tree, and fakeram write data at FF.

The stage now reads every endpoint's hold and setup slack once a round and puts chains of HB4xp67 cells in front of the
failing endpoints in one go, as far as each endpoint's setup slack above a 20 ps reserve allows. The first round puts
one cell on each endpoint and measures what a cell does. Each round after it gives every endpoint as many cells as
its need and that measure call for.

The stage also stopped once in ``check_placement``. The divider counter flop ``root_phase[1]``, fixed beside the root
mux, overlapped a tap cell, and fixed cells are not legalized. The root cells now step past the tap cells in their rows.

Figures
-------

.. code-block:: text

   hold round 1: 8169 endpoints under 10 ps
   hold round 1: 8169 cells on 8169 endpoints, 0 without setup room, 0 ports
   hold round 2: one cell gains 36.7 ps of hold and costs 77.7 ps of setup
   hold round 2: 276 endpoints under 10 ps
   hold round 3: one cell gains 34.4 ps of hold and costs 81.2 ps of setup
   hold round 3: 0 endpoints under 10 ps
   hold cells added: 8445

.. list-table::
   :header-rows: 1

   * - after the tree (SS and FF, OCV, placement parasitics)
     - clk_1g
     - clk_d2
     - clk_d4
   * - setup WNS (ps)
     - +81
     - +47
     - +227
   * - hold WNS (ps)
     - +10
     - +10
     - +10
   * - insertion at SS with OCV (ps)
     - 396 to 491
     - 381 to 488
     - 398 to 519

Skew over all three trees is 138 ps. The 8,445 hold cells took utilization from 53% to 57% (23,553 um2). Each cell costs
about 80 ps of setup at SS for 35 ps of hold at FF, so the setup slack of the short paths is now mostly spent.

What is left
------------

* Insertion and skew miss their window, as recorded in ``cts_cells.rst``.
* The hold cells mend the endpoint alone. A shared driver that fails many endpoints gets a chain at each of them.
