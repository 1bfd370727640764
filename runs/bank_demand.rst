Routing demand over the counter bank
====================================

Run ``clean_97a5b5f`` left 4,281 of its 7,015 router faults in a 40 x 120 um window (x 60 to 100, y 20 to 140 um)
over the frame counters of ``mcp_mgmt_counters``, at the block's own cell density (``clean_third.rst``). We measured
what the nets in that window carry, on copies of its ``6_grt.odb`` and ``6_route.odb``, with a one-off odb script
(``openroad -python``, not kept in the repository) that traces each net through the logic to the flops at its ends
and names its class from them. Wire is the routed length inside the window; pins are those whose access point lies
inside it.

Global routing already saw the window as the busiest part of the block, most of all on the upper layers, but never
over its capacity (``6_grt.odb`` of ``clean_97a5b5f``, usage against capacity after the layer adjustments, by a
second one-off script over the database's GCell grid):

.. code-block:: text

   M2 window: use  89.4%  full  38.7%  | rest: use  83.5%  full  35.5%
   M3 window: use  90.5%  full  39.3%  | rest: use  83.0%  full  33.0%
   M4 window: use  72.7%  full  14.5%  | rest: use  54.2%  full  19.6%
   M5 window: use  80.3%  full  23.3%  | rest: use  60.1%  full   4.9%
   M6 window: use  71.6%  full  13.5%  | rest: use  44.7%  full   1.9%
   M7 window: use  65.9%  full   6.0%  | rest: use  44.4%  full   0.4%

Pin density tells the same story at the cells: 15.0 signal pins per um2 in the window against 10.5 over the core
(72,016 and 436,680 pins).

What the window carries
-----------------------

.. list-table::
   :header-rows: 1

   * - structure
     - routed um
     - share
     - pins
     - share
   * - shared update paths (per-counter select lines, base multiplexers, adders, sum broadcasts, enables)
     - 86,116
     - 37.9%
     - 29,524
     - 41.0%
   * - counter Q nets
     - 49,917
     - 22.0%
     - 6,933
     - 9.6%
   * - read path (address decode and read multiplexer)
     - 43,151
     - 19.0%
     - 8,718
     - 12.1%
   * - hold-cell segments
     - 15,626
     - 6.9%
     - 6,989
     - 9.7%
   * - clocks
     - 13,476
     - 5.9%
     - 4,910
     - 6.8%
   * - other units passing through, other port logic
     - 15,682
     - 6.9%
     - 6,976
     - 9.7%
   * - scan
     - 1,964
     - 0.9%
     - 7,378
     - 10.2%

Of the counter outputs' loads in the window, 62% went to update multiplexers (engine bases 1,834, egress base 1,557,
queue-manager base 347) and 1,532 to the read multiplexer. The per-counter select lines were the class that the
router's faults named most (2,441 of about 8,000 net mentions), then the counter Q nets with their hold segments
(1,626) and the gated clocks (828).

A second cause is the scan order: 1,365 of the 1,655 hold cells in the window end on a scan input of a counter or a
zero flag. Each counter has its own clock gate and the chain ran from one gated group to the next, so most shift
steps were timed across the skew of two gate branches.

Fixes
-----

* RTL, ``mcp_mgmt_counters``: ABORTS, LENGTH and BUFFER, the only kinds that several sources count in one cycle,
  now add their own merged increment in each of their 96 counters. The four engine adders and the queue manager's
  adder, with their 32-way base multiplexers, their sum broadcasts and the value selects in front of those counters,
  are gone. GOOD, FCS_ERRORS and LOST keep one shared egress adder on a 96-way base. The merge rule, saturation, the
  zero flags, the clock gates, the read path and the register map are unchanged.
* Placement, scan order: the flops behind one clock gate stay together in the chain, at their gate's place on the
  curve (``flow/mcp/place.tcl``).

Module synthesis of ``mcp_mgmt_counters`` alone, with the project's synthesis steps:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 15,695
     - 16,904
   * - area (um2)
     - 2,520.5
     - 2,518.7
   * - pins
     - 65,943
     - 63,080
   * - pins on nets shared by several counters (update side)
     - 33,081
     - 10,481
   * - counter output loads into shared update logic
     - 5,632
     - 1,536
   * - nets of fanout 8 or more, and their pins
     - 2,040 and 23,336
     - 1,171 and 14,786

Per-counter adders for all 192 counters were weighed and left out: 2,843.9 um2 in the module (+323 um2). Sharing
the read multiplexer with the egress base needs two reads of the counters in a cycle, since commands and taken
words can each come every cycle.

Checks on the change: a Yosys equivalence proof of the old and new module at ENGINES = 2, with each clock gate
modelled as a load enable, proved all 7,241 points (the same script failed with 1,024 unproven points on a copy with
a deliberate fault). All sixteen bench runs pass (the twelve of the bench check and the four counter and overrun
runs). The full synthesis gave 104,269 cells and 20,444.5 um2 against 103,644 and 20,547.1 before, at the commit
before the synthesis change of 90b1583.

Not measured here: the effect on global routing and on the router's faults, which needs the next physical pass; the
proof at ENGINES = 1 and 3 (both elaborate and lint as before).
