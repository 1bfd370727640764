Flow run of the three port-fault mends, to the views
=====================================================

Run ``flow_cf6461b`` is ``make views THREADS=12 FLOW_THREADS=12`` in a fresh clone, with the thread counts of ``make
signoff``. Synthesis to the skew stage ran at commit 63579dd (the RTL mends of the hunt after a row loss, beats missed
in a hunt and a disable during an alignment soft reset), from 06:45 to 08:53. The ECO stage and the views were run
again at commit cf6461b, whose ECO also mends setup (below), from 09:15. ``handoff/`` takes this run's views, so
that the signing run of the same commit can pass signoff's ``rebuilt`` check.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 104,267 cells (104,558 in ``sign_4b52198``)
   * - placement
     - floorplan rules 15 of 15; setup at SS +185 / -95 / +272 ps on the estimate (-126 ps clk_d2 in ``sign_4b52198``)
   * - global route and hold sessions
     - setup at SS +118 / -22 / +60 ps; the shift session added 4,837 hold cells (394.1 um2) and 149 larger masters
       (6,320 cells, 541.6 um2 in ``sign_4b52198``); the FF and SS sessions none
   * - balance
     - 98.6 ps over the three clocks on the global routes (86.1 ps in ``sign_4b52198``), clk_d4 latest 387.4 ps
   * - detailed route
     - 0 violations after 34 minutes of routing, peak 20.2 GB
   * - skew stage
     - 94.6 to 76.9 ps at SS, 72.7 ps at FF over the three clocks; clk_1g latest 347.2 ps at SS
   * - ECO
     - FF list 50 endpoints under 4 ps and 120 candidates, all 120 keep setup at SS; at SS one setup swap (below);
       no hold or setup endpoint under 0 ps

Skew on the global routes
-------------------------

The balance stage ended at 98.6 ps against 86.1 ps in ``sign_4b52198``. Every clock is about 12 ps later at its root,
because the root mux drives 16.7 fF against 11.5 fF: global placement put the scan lockup latch of chain 2
(``scan_lockup_2_0``), the one sink of the root clock outside the root cell group, 37 um from the mux instead of 14
um. The balance slows only early branches, and clk_1g's latest sink stood at its insertion cap, so the divided
clocks' latest sinks (clk_d4 387.4 ps, clk_d2 382.9 ps, on two taps that the global route made 28 to 32 ps slower)
set the skew. On the route the taps came out earlier, and the skew stage's trim at SS brought the skew from 94.6 to
76.9 ps, as in ``sign_4b52198`` (76.7 ps). Nothing in the flow keeps that latch at the root.

Setup after the skew stage
--------------------------

The trim at SS moved ``clock_trunk_b_00_leg`` (650 sinks) from SLVT to RVT. The byte order's lost-word flags sit under
it, and their path into the emitters then missed setup at SS on the route's SPEF:

.. code-block:: text

   Startpoint: u_byte_order.lost_pending[0]_reg
   Endpoint: u_byte_order.g_emit[1].u_emit.fcs32_reg
                19.0    0.6  343.8 ^ u_byte_order.lost_pending[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     4   19.0  264.5  145.9  609.3 ^ _144372_/Y (NAND2x1_ASAP7_75t_L)
                16.6    0.3 2290.4 ^ u_byte_order.g_emit[1].u_emit.fcs32_reg/CLK (SDFHx1_ASAP7_75t_L)
                              -6.1   slack (VIOLATED)

The ECO stage mended only hold. Its SS pass now also takes each endpoint under 10 ps of setup at SS and swaps the
slowest cells of its worst path from LVT to the SLVT cell of the same footprint, keeping a swap only while the hold
slack through the cell at SS stays at 25 ps or more (``flow/mcp/eco.tcl``, section Setup repair by threshold
voltage). The first trial aborted inside the tool after its first swap, because it kept the tool's path objects
across the swap; the pass now keeps the endpoints by name. In the second:

.. code-block:: text

   setup endpoints under 10 ps at SS: 2
   swap _144372_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL: setup at u_byte_order.g_emit[1].u_emit.fcs32_reg/D -6.1 -> 17.1 ps
   cells swapped to the faster flavour: 1
   setup endpoints still under 0 ps at SS: 0

clk_d2 then stands at +17 ps at SS on the route's SPEF. The skew stage itself does not read setup, so a later layout
can meet the same case on another path.

What was not run
----------------

The flow stopped at the views. Signoff and the project's checks run in the signing run of the commit that takes
these views into ``handoff/``.
