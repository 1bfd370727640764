Divided clocks in the two-corner sessions
=========================================

The flow's clock-tree, global-route, route and ECO sessions load SS and FF together (``define_corners SS FF``, one
timing mode). In them the root gate of the divided clocks read 1.8 ps early against 37.2 ps late at SS, and the hold
repair at FF added cells for misses that the one-corner sessions of the clock-tree check did not show.

Cause
-----

The ICG's own arc is timed right in every scene (``report_dcalc`` at SS: 18.8 / 20.4 ps early / late, at FF 11.3 /
12.0 ps). The error is in the generated clocks' source latency: the tool computes it once a mode, early over all the
mode's scenes and late over all of them. With both corners in one mode, clk_d2 and clk_d4 take FF's early and SS's
late latency at either corner, and clock reconvergence pessimism removal drops to 0 on their paths. Every reading
that this mixes is pessimistic, never optimistic: SS setup into the divided clocks, SS hold out of them, and FF hold
into them. This is the tool's behaviour (OpenROAD 26Q2 with its OpenSTA as installed), not our setup.

Reproducer
----------

``tests/two_corner/run.sh``: an AO22 root, an ICGx4 with its enable driven, tied or floating, a BUFx8 and a few flops,
with clk_d2 and clk_d4 made by ``create_generated_clock -edges`` as in the block's constraints. It times the same
netlist in four sessions and repairs hold in each:

.. code-block:: text

   SS           before default arc CLK^->GCLK^  19.2/ 20.7  clk_d2 at GCLK early  47.9 late  60.0  hold r_driven0/D   33.7
   FF           before default arc CLK^->GCLK^  11.5/ 12.2  clk_d2 at GCLK early  29.6 late  36.3  hold r_driven0/D   16.5
   SS FF        before SS      arc CLK^->GCLK^  19.2/ 20.7  clk_d2 at GCLK early  29.6 late  60.0  hold r_driven0/D   25.2
   SS FF        before FF      arc CLK^->GCLK^  11.5/ 12.2  clk_d2 at GCLK early  29.6 late  60.0  hold r_driven0/D  -11.9
   [INFO RSZ-0032] Inserted 2 hold buffers.
   SS FF modes  before SS      arc CLK^->GCLK^  19.2/ 20.7  clk_d2 at GCLK early  47.9 late  60.0  hold r_driven0/D   33.7
   SS FF modes  before FF      arc CLK^->GCLK^  11.5/ 12.2  clk_d2 at GCLK early  29.6 late  36.3  hold r_driven0/D   16.5
   [INFO RSZ-0033] No hold violations found.

The one-corner sessions add no hold buffer, the two-corner session adds two for a miss that does not exist, and a
session with a mode a corner reads as the one-corner ones do.

A mode a corner in the flow
---------------------------

A first try put each corner in a mode of its own and read the constraints into each with ``set_mode``. On the clock
tree database every sink of the SS mode then came out unclocked (``SS ^max unclocked`` in the path tags, clk_1g
too), so the hold repair of that session saw FF alone. The cause: in this version ``set_mode`` makes a new mode and
does not switch back to an existing one, so both reads went into the last mode. A session that selects a mode through
its scene (``sta::set_cmd_scene SS``) reads the constraints into the right mode, and on the clock-tree database it gave
exactly the one-corner arrivals at a clk_d4 and a clk_1g sink at both corners (SS 358.1 / 421.7 and 339.2 / 399.3 ps
early / late with placement parasitics). Two more changes are needed before the flow can use it, and neither is made:

* The second mode's ``read_sdc`` stops at the first port budget: the constraints' port-delay helper keeps one record a
  session of the ports that carry an input delay with a reference pin, and refuses the second mode's
  ``set_input_delay`` on them. ``-add_delay`` on those lines got past it; the effect of that on signoff's constraint
  checks was not run.
* ``find_timing_paths`` returns a path set a mode, so the flow's reports that keep the last path (``report_stage_timing``,
  ``report_hold_by_clock``) and the ECO's choice of the first path read the wrong mode.

The flow therefore still loads both corners in one mode, and the figures that judge the clocks come from one-corner
sessions: the balance and trim stages and ``scripts/check_clock_tree.py``.

Hold cells by clock pair
------------------------

``scripts/hold_cells_by_pair.tcl`` on the global-route databases of one placement, FF alone. A hold cell counts for the
endpoint that its chain ends at, under the launch and capture clocks of that endpoint's worst hold path:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - launch
     - capture
     - earlier tree (``clean_d44783c``'s placement and flow)
     - revised tree (run ``levels_scratch``)
   * - port
     - clk_1g
     - 2,712
     - 2,584
   * - port
     - clk_d2
     - 3
     - 2
   * - port
     - clk_d4
     - 478
     - 498
   * - clk_1g
     - clk_1g
     - 523
     - 568
   * - clk_1g
     - clk_d2
     - 172
     - 180
   * - clk_1g
     - clk_d4
     - 196
     - 212
   * - clk_d2
     - clk_1g
     - 68
     - 62
   * - clk_d2
     - clk_d2
     - 217
     - 192
   * - clk_d2
     - clk_d4
     - 202
     - 224
   * - clk_d4
     - clk_d2
     - 314
     - 271
   * - clk_d4
     - clk_d4
     - 446
     - 705
   * - all
     - 
     - 5,331
     - 5,498

Three in five of them stand on port paths: the tap inputs (``port`` to clk_1g) and the management inputs (``port``
to clk_d4). Their budgets count from the mean clock arrival at the port registers, with a minimum input delay of
30 ps, and the flow holds every endpoint that a port reaches 30 ps above the margin, because signoff's shift-mode port
budgets, which the flow does not time, missed by up to 3.5 ps without it. Those cells do not depend on the skew. The
revised tree did not lower the others: its clock-tree estimate takes every clock wire on M5 and reads the tree about
40 ps later than its global routes (``clock_levels.rst``), and the hold repair at FF reads the divided clocks as
above.

Not checked
-----------

No flow stage was run with a mode a corner. The hold cells that the misread adds were not counted apart from those
that the port budgets and the skew need.
