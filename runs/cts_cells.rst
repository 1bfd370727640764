Clock cells and the builder's balance
=====================================

These runs followed ``cts_first`` on the placement of commit 4c40046 (run ``place_lead``). Each built the trees with
``flow/mcp/clock.tcl`` up to the tree report, at 4 threads, and read the sink arrivals at SS with the derates and the
clock wires estimated on M5, before timing repair. The machine that held the first three runs' databases and logs was
replaced afterwards, so only their figures remain. The block was then placed again from commit 70b5d0b on the new
machine (same WNS, TNS and cell count as ``place_lead``), and the last two rows were run on that placement
(``cts_nobalance`` and ``cts_balance``).

Cause and fix
-------------

* With LVT tree buffers (BUFx12f, BUFx16f) and the wrapper's ICGx1 gates, every tree was 50 to 150 ps over its window.
  SLVT buffers took about 25 ps off each tree.
* Each ICGx1 drove a two-level subtree of its own, about 60 ps. Sizing all 349 clock gates to ICGx4 SLVT took another
  25 to 100 ps off and cut the skew from 284 to 236 ps.
* Path reports of that tree showed a 38 ps BUFx4 LVT head on clk_1g and about 114 ps of trunk wire from the root at the
  south edge to the west tap strip. The head is now SLVT. The trunk has no repeater yet.

Insertion delay, minimum to maximum over all sinks with the macros (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - clk_1g
     - clk_d2
     - clk_d4
     - skew over all three
   * - LVT buffers, ICGx1 gates
     - 400 to 500
     - 325 to 375
     - 475 to 627
     - 347
   * - SLVT buffers
     - 375 to 450
     - 275 to 350
     - 425 to 525
     - 284
   * - and ICGx4 SLVT gates
     - 350 to 410
     - 275 to 310
     - 375 to 471
     - 236
   * - the same, on the new placement (``cts_nobalance``)
     - 302 to 402
     - 215 to 326
     - 303 to 471
     - 256
   * - and the balancing pass below (``cts_balance``, the committed script)
     - 395 to 491
     - 381 to 488
     - 399 to 515
     - 134
   * - limit (with OCV)
     - 350
     - 420
     - 420
     - 80

Balancing pass
--------------

The builder's own balance left gated and free registers 100 to 170 ps apart inside each tree, so hold repair across
the three clocks had thousands of endpoints to mend. The script now removes the builder's 55 delay buffers, lets the
257 gates whose sinks lie within 60 um and number 40 or fewer drive them straight, and then puts chains of BUFx4 SLVT
cells in front of each early branch, below the tree heads, aiming at the latest sink. Each round measures one cell's
delay from the cells already inserted and takes 70% of the need in the first round.

A first try guessed 12 ps a cell and kept that guess: the latest sink went from 455 to 609 to 736 ps over three rounds,
with over a thousand cells added each round. With the delay measured each round (about 25 ps), the late arrivals of
the 16,118 sinks closed up as below, and 1,573 delay cells were added in all:

.. list-table::
   :header-rows: 1

   * - round
     - late arrivals (ps)
     - cells added
   * - 1
     - 275.5 to 455.3
     - 663
   * - 2
     - 392.9 to 476.1
     - 274
   * - 3
     - 424.7 to 488.5
     - 307
   * - 4
     - 441.5 to 502.3
     - 329

The spread stops near 60 ps because each round's cells move the target up as well. The trees now sit about 100 ps
later than the builder's, further over the insertion window, in exchange for half the skew. Net repair with a 60 um
wire limit was also tried on an earlier tree: it added 31 buffers on 18 nets and raised the latest arrival, so it is
not in the flow.

What is left
------------

* Insertion is over the window on every tree, by up to 165 ps with OCV. The trunk from the south root to the tap strip
  has no repeater, and the balance aims at the latest sink instead of the window.
* Skew across the three clocks is 134 ps with OCV against 80 ps.
