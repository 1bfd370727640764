First clock trees on the placed block
=====================================

We built the clock trees on a copy of the first placed database (``4_place.odb`` of the first flow run, whose netlist
still started the clk_1g tree at a clock gate with its enable tied high; the scripts find the tree heads by query and
serve either). Stages were run one at a time with ``BUILD=build/backend THREADS=4 openroad -exit flow/mcp/clock.tcl``.
No stage past the clock tree finished on the block.

Cause and fix
-------------

Each row of the table is one change, made for what the previous tree showed:

* The stock tree builder left the root mux, the three tree heads and the divider counter flops about 65 um apart, and
  the root alone cost about 130 ps. They are now fixed beside the ``clk_1g`` pin.
* The builder's latency balancer chained 17 delay buffers in front of both divider gates and 9 in front of the counter,
  because it sees no clk_1g path into the divided trees. The script strips the root level back to the bare mux output,
  which also keeps the divider counter out of the balance (it is clocked at 30 to 39 ps, ahead of the leaves).
* Each head drove its long trunk itself and net repair added about 125 ps of weak buffers. A BUFx24 beside each head
  now drives the trunk.
* The 21 SRAM clock pins are taken off the nets during the build, and each then gets its own buffer, a twin of the
  nearest leaf buffer on the same net.

Insertion delay, minimum to maximum over all sinks with the macros, at SS with the derates, before timing repair (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - clk_1g
     - clk_d2
     - clk_d4
     - skew over all three
     - divider counter
   * - stock tree
     - 420 to 571
     - 244 to 416
     - 306 to 660
     - 417
     - 120 to 138
   * - root cells fixed, root buffers stripped
     - 434 to 614
     - 286 to 466
     - 394 to 640
     - 354
     - 30 to 39
   * - and a trunk buffer a head
     - 367 to 506
     - 255 to 413
     - 362 to 571
     - 317
     - 30 to 39
   * - and macro pins on their own buffers (the committed script)
     - 367 to 493
     - 255 to 392
     - 362 to 572
     - 317
     - 30 to 39
   * - limit
     - 350
     - 420
     - 420
     - 80
     - left out

``scripts/check_clock_tree.py`` on the same database reads 384 to 628, 336 to 479 and 326 to 634 ps with 307 ps of
skew at SS (234 ps at FF). It estimates clock wires with the platform's default resistance rather than M5's and counts
clock-gate pins as sinks, so it reads higher. Only a run on the routed database with extracted parasitics decides.

What is left
------------

* The builder treats the 137 functional clock gates as macro sinks and its balancer overshoots: gated registers come
  out earliest and free ones latest, 120 to 165 ps apart inside each tree. The trunks run from the south edge to the
  middle of the block, and the clk_d2 tree is about 100 ps earlier than the other two. Not tried yet: delay at the head
  of the early tree, SLVT tree buffers, level balancing, tighter sink clusters and an own trunk built with
  ``-clk_nets``.
* After the tree, before repair, clk_1g setup was -380 ps on two endpoints, both the scan input of
  ``u_clock_root.root_phase[0]_reg``, reached through a lockup latch on a leaf clock while the counter is clocked about
  400 ps earlier. Hold was -157 ps on 2,294 clk_1g endpoints, -28 ps on 74 clk_d2 endpoints and -157 ps on 1,791 clk_d4
  endpoints. Hold repair ran 33 minutes without progress and was stopped, so no ``5_cts.odb`` was saved; the stage now
  saves and reports what is left when repair runs out of buffers (RSZ-0060).
* Global routing of the tree database, without timing repair, left no overflow: 22.7% usage in all, M3 46.6%, M2
  37.0%, 957,638 um of wire. Detailed routing was not run on the block.
* The fill, GDS, views and ECO scripts ran only on a 28,000-cell test database, not on this block, so they are not
  proven here.
