Clock skew, third try: sizing under the taps with the clock cells held
=====================================================================

Run ``cts_sizing_held`` is the clock-tree stage, then global routing, at 3 threads in a scratch clone, on the placed
database of run ``clean_4225436`` (the same placement as ``pass_3565eff``). It is the third approach to the skew
limit of 80 ps over the three clocks, after the tree builder with balance padding (``clean_97a5b5f``) and the
matched trunks (``cts_trunks``). It repeats the sizing of ``cts_sizing`` with the changes that its record asked for.
Its patch to the clock script was not committed, and nothing of it is in the flow.

What changed against ``cts_sizing``
-----------------------------------

* The sizing target for the latest sink under each tap went from 343 to 336 ps.
* A candidate master is kept only when the output slew of its own net and of its parent's net stays under 48 ps.
* The 2,700 clock cells, trunk to leaves, are set FIRM before timing repair, and the 1,863 buffers among them also
  get dont_touch, so that repair neither moves nor resizes them. The cells still above the target are sized again
  after repair.
* Skew is read in sessions of one corner, SS alone and FF alone, as signoff reads it.

Figures
-------

Both columns were read the same way (one-corner sessions, 5% OCV). The stage figures use the placement estimate with
every clock wire on M5, the global-route figures the global routes. The baseline is ``clean_4225436``'s own
databases at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_4225436``
     - ``cts_sizing_held``
   * - skew at the clock-tree stage, SS / FF
     - 106.5 / 69.1 ps
     - 80.6 / 56.9 ps
   * - SS insertion 1g / d2 / d4 at the stage (ps)
     - 262.6-343.3 / 255.3-342.5 / 266.8-361.8
     - 278.9-342.8 / 280.2-338.6 / 276.9-357.5
   * - skew at global route, SS / FF
     - 105.8 / 68.1 ps
     - 87.4 / 59.7 ps
   * - SS insertion 1g / d2 / d4 at global route (ps)
     - 269.2-355.9 / 261.2-356.1 / 271.2-367.0
     - 285.3-355.1 / 284.9-352.5 / 286.6-372.3
   * - setup WNS 1g / d2 / d4 at global route
     - +174 / +17 / +136 ps
     - +173 / +4 / +165 ps
   * - hold cells, stage and global route
     - 5,148 and 183
     - 5,224 and 126
   * - clock-tree stage time
     - 8 min at 12 threads
     - 45 min at 3 threads (35 of them sizing)

.. code-block:: text

   balance level 3: 1685 cells, 661 slowed, 321 sped up, 734 still above 336 ps
   clock cells held through repair: 2700, 1863 of them buffers kept from resizing
   all                    276.9     357.5      80.6   (stage, SS alone)
   all                    284.9     372.3      87.4   (global route, SS alone)

Cause of what is left
---------------------

Holding the cells worked: the latest clk_1g sink stayed at 342.8 ps through repair, where ``cts_sizing`` lost 7 ps.
Every lightly loaded tap now ends at 335 to 336 ps. The latest sinks are all under the four clk_d4 taps over the
management counters' bank (849 to 1,091 sinks a tap, four to six drivers on a tap buffer): at the stage one such tap
buffer drives its output at 254 ps, its gates' clock pins see 290 to 301 ps and their sinks reach 357.5 ps. Sizing
can't speed these branches up, and about 750 leaves and 380 gates stayed above the target. On the global routes they
grew by another 15 ps, against 5 ps in the baseline, because the weakened cells elsewhere were sized on the M5
estimate.

Each sink also carries 47 to 50 ps between its own early and late arrival at SS, more than the 5% derates give on
about 336 ps (34 ps), because early and late slews differ along the path. Below a latest sink of 336 ps that leaves
only about 15 ps of nominal spread inside a skew of 65 ps.

Three one-minute sessions on the built tree, without sizing, went the wrong way: six gates a tap driver instead of
ten (latest clk_d4 sink 363.4 against 361.8 ps), leaves of 8 or 10 sinks (within 2 ps), and stronger clk_d4 trunk
legs with an ICGx5 root gate (387.4 ps).

Result
------

The third approach missed the limit at the global route (87.4 ps at SS), so the skew stays on the pending list with
the routed figure of ``clean_4225436`` and this cause. What is left is structural: the counter bank's clk_d4 load
must be spread over more taps, or its taps given legs of their own, before sizing can reach the limit. Not run on
these databases: detailed routing, signoff's parasitics and ``scripts/check_clock_tree.py``, and hold read in
one-corner sessions.
