Signing run at 718bda0: hold met everywhere, slew missed on the scan enable
==========================================================================

Run ``sign_718bda0`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 718bda0, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 22:03. It is the second run of the release 1.2
flow and the first with the two fixes that ``sign_4f47d60`` asked for: the flow reads the clock gates' Liberty without
the condition on their clock arcs, as signoff does, so its shift session times the registers behind functional clock
gates; and port endpoints are held 20 ps above the hold margin. Nothing was pulled into the clone while it ran.

Result: signoff's slack check passes in every mode and corner, and so do routing, DRC, LVS, IR, equivalence and every
project check. The run fails on ``electrical``: the scan enable's last buffer nets break the 320 ps slew limit, at FF
by up to 23.8 ps on 49 pins, at SS by 0.9 ps on 5. ``rebuilt`` fails as in every run with a new layout, since
``handoff/`` holds the views of ``sign_b338a54``. The cause and a fix are below.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 22:06
     - 103,043 cells; core 164.86 x 247.32 um
   * - global placement, placement
     - 22:12
     - floorplan rules 15 of 15
   * - clock tree
     - 22:16
     - no hold repair
   * - global route and setup repair
     - 22:51
     - no overflow; setup at SS +148 / +1 / +222 ps
   * - hold sessions
     - 22:57
     - shift 4,881 cells (407.7 um2) and 69 larger masters; FF then 0 cells (worst +10 ps on every clock), SS 0
       cells (worst +26 ps)
   * - balance
     - 22:59
     - 87.0 ps at SS over the three clocks (target 68), clk_1g latest 347.5 ps
   * - detailed route
     - 00:01
     - 0 faults, routing 40.9 minutes, peak 19.8 GB; setup at SS +156 / +43 / +202 ps
   * - skew stage
     - 00:06
     - SS 85.4 to 75.9 ps, FF 66.0 ps; clk_1g latest 340.3 ps
   * - ECO
     - 00:11
     - FF list 29 endpoints under 4 ps, 43 candidates; SS 3 swaps, FF 27 swaps, shift none; no endpoint under 0
   * - fill, views
     - 00:17
     - views at SS and FF
   * - signoff and the project's checks
     - 01:12
     - SIGNOFF FAIL on electrical and rebuilt, 27 passed

The flow to the views took 2 hours 14 minutes.

Signoff's verdict
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  slack        36 of 36 items passed, 593 s
   FAIL  electrical   7 of 13 items passed, 590 s
           fail slew/func/SS: 5 pins over; worst u_queue_manager.g_channel[26].open_reg/SE 0.3209 ns (at most 0.32)
           fail slew/func/TT: 9 pins over; worst u_queue_manager.g_channel[26].open_reg/SE 0.3261 ns (at most 0.32)
           fail slew/func/FF: 49 pins over; worst u_queue_manager.g_channel[26].open_reg/SE 0.3438 ns (at most 0.32)
           (the same three in shift mode)

The project's checks: four-state (RTL and netlist), scan shift, clock tree (skew 75.9 ps at SS and 66.0 ps at FF on
signoff's parasitics, clk_1g latest 340.4 ps), clock pairs (every pair met; worst hold +12 ps at SS, +4 ps at FF in
both modes), cell mix, both view checks and the failing cases pass. The run wrote its figures to the clone's
``runs/signoff.csv``; they are not taken into the repository, since the run failed.

Figures against ``sign_b338a54`` (signoff's report; hold cells from ``scripts/hold_cells_by_pair.tcl`` on the final
database):

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_b338a54``
     - ``sign_718bda0``
   * - cells after synthesis, placed cells
     - 104,564, 110,559
     - 103,030, 107,291
   * - registers
     - 16,130
     - 15,996
   * - cell area, utilization
     - 15,797 um2, 55.6%
     - 15,374 um2, 55.6%
   * - setup, functional, SS / TT / FF
     - +61.5 / +219.9 / +265.3 ps
     - +43.3 / +258.7 / +311.7 ps
   * - hold, functional, SS / TT / FF
     - +9.1 / +6.8 / +4.6 ps
     - +12.5 / +7.5 / +3.6 ps
   * - hold, shift, SS / TT / FF
     - +9.1 / +6.8 / +1.3 ps
     - +12.5 / +7.5 / +3.6 ps
   * - latest clock arrival (signoff), clock slew
     - 305.7 ps, 42.9 ps
     - 306.0 ps, 37.2 ps
   * - power at TT: total, macros, clock, sequential, combinational, leakage
     - 65.9, 51.0, 5.57, 5.33, 4.00, 1.93 mW
     - 65.7, 51.0, 5.46, 5.28, 3.98, 1.92 mW
   * - static IR drop
     - 0.92%
     - 0.93%
   * - wire
     - 861,002 um
     - 811,121 um
   * - hold cells
     - 5,522, 563.6 um2, all HB4
     - 4,881, 407.7 um2 (1,539 HB1, 557 HB2, 472 HB3, 2,313 HB4)

Hold cells by clock pair (the launch and capture clocks of each endpoint's worst functional hold path at FF):

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - ``sign_b338a54``, cells
     - um2
     - ``sign_718bda0``, cells
     - um2
   * - port
     - clk_1g
     - 2,603
     - 265.7
     - 2,995
     - 271.7
   * - port
     - clk_d4
     - 491
     - 50.1
     - 457
     - 37.3
   * - port
     - clk_d2
     - 2
     - 0.2
     - 1
     - 0.1
   * - clk_1g
     - clk_1g
     - 632
     - 64.5
     - 548
     - 40.6
   * - clk_1g
     - clk_d2
     - 179
     - 18.3
     - 46
     - 2.8
   * - clk_1g
     - clk_d4
     - 144
     - 14.7
     - 67
     - 5.8
   * - clk_d2
     - clk_1g
     - 71
     - 7.2
     - 28
     - 1.6
   * - clk_d2
     - clk_d2
     - 269
     - 27.5
     - 155
     - 10.3
   * - clk_d2
     - clk_d4
     - 258
     - 26.3
     - 18
     - 1.3
   * - clk_d4
     - clk_1g
     - 1
     - 0.1
     - 0
     - 0
   * - clk_d4
     - clk_d2
     - 222
     - 22.7
     - 0
     - 0
   * - clk_d4
     - clk_d4
     - 650
     - 66.3
     - 566
     - 36.1
   * - all
     -
     - 5,522
     - 563.6
     - 4,881
     - 407.7

Every cell came from the shift session: once it times the registers behind the clock gates, the shift mode binds
every hold path, and the functional sessions at FF and SS find nothing under their margins. The tap inputs take
2,995 cells. In shift mode they count from the mean scan_clk arrival with a minimum input delay of 0 ps, which the
locked limits give every port in that mode (input 0.0 to 5.0 ns), where the functional mode has the specification's
30 ps for the taps. On the global routes of ``sign_4f47d60`` the shift session added 5,376 cells with 0 ps, and
with 30 ps 4,182 in its first round. The aim of half of release 1.1's count (2,761) is missed. The register pairs,
which the two-corner reading over-repaired in release 1.1, fell from 2,426 to 1,428 cells. The port classes take
3,453 cells, 71% of the total, under the shift mode's budget; their need by register is derived in
``runs/hold_cells.rst`` for the functional mode only, and was not derived for the shift mode.

Slew on the scan enable
-----------------------

The scan enable reaches the SE pin of every scan flop and clock gate through a buffer tree that the global route
stage rebuilds, with its case lifted, at a slew margin of 20% (256 ps on the global routes). Its last nets are
chains of BUFx24 with 60 to 100 SE pins each, within about 10 by 35 um of the queue manager. At the global
route the worst of them, ``net12603`` (83 loads), read 212 ps at SS. On signoff's parasitics it reads 321 ps at SS and
344 ps at FF, where the pins load it more (0.8 to 1.05 fF each, 65 to 85 fF in all, against 16 to 20 fF of wire).
Its wire has less capacitance and less total resistance after the route than the estimate gave (15.8 against 25.1
fF, 6.5 against 10 kohm), but the driver sees 1.21 kohm against 0.69: the router joins the pins in longer series
runs than the global route's Steiner trees.

Nets with at least 8 loads, worst load slew at FF on signoff's parasitics against SS on the global routes, from
``scripts/net_slews.tcl`` on this run's ``6_grt.odb`` with ``6_grt.spef`` at SS and on ``final.odb`` with signoff's
``FF.spef``, and ``scripts/slew_growth.py`` (only nets whose global-route slew was over 120 ps). 180 of the 233 nets
of 64 loads or more are the scan enable's:

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - ratio, median
     - ratio, 95th percentile
     - ratio, largest
     - worst slew at FF
   * - 8 to 15
     - 1,117
     - 0.55
     - 0.73
     - 1.02
     - 217 ps
   * - 16 to 31
     - 1,049
     - 0.61
     - 0.86
     - 1.08
     - 203 ps
   * - 32 to 47
     - 414
     - 0.65
     - 0.97
     - 1.28
     - 233 ps
   * - 48 to 63
     - 152
     - 0.86
     - 1.20
     - 1.38
     - 260 ps
   * - 64 and more
     - 233
     - 1.08
     - 1.51
     - 2.14
     - 344 ps

The estimate holds for nets of up to 32 loads, and loses its margin above 48. The fix, at the cause: the placement
stage's repair caps every net at 32 loads (``max_fanout``), and the global-route stage's repair keeps the cap, so
that no net is left of the kind whose routed slew the estimate misreads. Its trial on this run's databases is in
``runs/fanout_cap.rst``.
