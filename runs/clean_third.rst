make signoff from a fresh checkout, third try
=============================================

Run ``clean_97a5b5f`` is ``make signoff`` in a fresh clone of commit 97a5b5f, started at 09:49 with the machine to
itself. Its build folder is the one of ``clean_1eba415`` (``clean_second.rst``): the flow redoes a stage only when the
content of its inputs changes, and nothing up to the clock tree changed between the two commits, so synthesis,
placement and the clock tree database were kept from that run. Floorplan and power grid ran again (their stamps had
been rewritten by a make bug fixed in 97a5b5f) and gave byte-identical databases, so placement was not redone.

Against ``clean_1eba415`` the run has

* global routing as a stage of its own (``flow/mcp/grt.tcl``, ``6_grt.odb``), so that detailed routing can start
  again from its database;
* ``trim_hold_cells`` after hold repair on the global routes: each endpoint with negative setup slack whose driver is
  a hold cell gets that cell swapped for the next smaller one (HB4 to HB1), and the smallest taken out;
* the router stopped after its third iteration (``ROUTE_END_ITERATION`` 2 in the ``signoff`` target), since at 30 to
  40 minutes an iteration a route to the stock limit of 64 does not end within a working session.

Global routing and repair
-------------------------

Global routing and every repair before the trim repeated ``clean_1eba415`` exactly (15 extra iterations, no overflow,
842 hold cells on the global routes). The trim then needed three passes:

.. code-block:: text

   hold trim pass 1: 26 endpoints under 0 ps of setup, 26 hold cells made smaller, 0 taken out
   hold trim pass 2: 13 endpoints under 0 ps of setup, 13 hold cells made smaller, 0 taken out
   hold trim pass 3: 1 endpoints under 0 ps of setup, 1 hold cells made smaller, 0 taken out
   hold trim pass 4: 0 endpoints under 0 ps of setup, 0 hold cells made smaller, 0 taken out

.. list-table::
   :header-rows: 1

   * - stage (SS, OCV, flow's estimate)
     - setup WNS (ps, 1g / d2 / d4)
     - hold
     - other figures
   * - global route, after repair, ``clean_1eba415``
     - +80 / -64 / +117
     - -15.5 ps on 1 clk_d2 endpoint
     - \-
   * - global route, after repair and trim, this run
     - +80 / +0.0 / +117 (worst +0.4 ps)
     - -15.5 ps on 1 clk_d2 endpoint (the same one)
     - 1,174,538 um; insertion with derates 393 to 545 ps over all three clocks, skew 151.6 ps

The trim gave back all of clk_d2's setup and cost no hold below the margin elsewhere: the one hold miss is the
endpoint that had no setup room before the trim.

Detailed routing
----------------

Detailed routing started at 10:19 at 12 threads, from ``6_grt.odb`` in a session of its own (pin access is computed
again there, three minutes).

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations left
     - peak memory
   * - 0
     - 22 min 45 s
     - 45,731
     - 39.5 GB
   * - 1
     - 33 min 26 s
     - 8,080
     - 43.7 GB
