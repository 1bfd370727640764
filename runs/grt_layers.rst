Global routing layer adjustments
================================

The first-pass route (``route_first.rst``) left 16,070 router faults after two iterations. We binned the faults of
``6_route_drc.rpt`` on a 20 um grid. Most bins hold 20 to 150, and the block of bins from x = 60 to 100 um and y = 20
to 100 um holds 700 to 1,900 each. That area is the counter bank (``u_mgmt_port.u_counters``, 1,983 cells in it),
whose cell density of 50 to 67% is no higher than elsewhere. The faults there are wiring demand, mostly end-of-line
keep-out and spacing on M2 and M3.

.. code-block:: text

   faults per 20 x 20 um bin (rows from y = 100 down to y = 20, columns from x = 0)
    100   81   41   93  427  316  178  141   78    5
     80   51   17   68 1263  923  142   95   56   12
     60   73   16  195  920 1189   64   18   40   10
     40   85   27  317 1884  940   18    5    5    0
     20   55    5   69  694  972    0    0    0    0

Global routing had used 0.25 on every layer, so it took nearly all of M2 and M3 while M4 to M7 stayed light. We ran
global routing alone (``set_global_routing_layer_adjustment`` per layer, then ``global_route -congestion_iterations
50``) on the same clock tree database as ``route_pass``, at two settings. Both ended without overflow.

.. list-table::
   :header-rows: 1

   * - adjustments (M2 / M3 / M4 / M5 to M7)
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - wire (um)
     - extra iterations
     - setup WNS at SS (ps, 1g / d2 / d4)
   * - 0.25 / 0.25 / 0.25 / 0.25 (``route_pass``)
     - 354,046
     - 648,326
     - 155,615
     - 253,654
     - 1,088,425
     - 0
     - +74 / +15 / +239
   * - 0.5 / 0.45 / 0.25 / 0.25 (try A)
     - 277,711
     - 498,497
     - 226,752
     - 363,664
     - 1,111,541
     - 6
     - +105 / +16 / +286
   * - 0.6 / 0.55 / 0.3 / 0.25 (try B)
     - 225,082
     - 438,831
     - 269,432
     - 407,321
     - 1,132,580
     - 10
     - +104 / +14 / +288

Try B takes a third of the M2 and M3 demand away for 4% more wire, and global routing ran 4.5 minutes instead of half
a minute. We took B into ``flow/mcp/backend_setup.tcl`` (``route_layer_adjustments``), since the router's faults sit
on exactly those two layers. Whether the router then converges is judged by the next full route, not by these runs.
The WNS column comes from ``report_stage_timing`` on global-route parasitics before any repair. The two tries read
30 to 50 ps better than ``route_pass`` did at the same point, because more of the wire now runs on the wider upper
layers.
