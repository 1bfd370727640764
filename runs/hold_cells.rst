Hold cells at their causes
==========================

The final database of ``sign_b338a54`` holds 5,522 hold cells, every one an HB4 (563.6 um2). 5,316 of them came from
the clock-tree stage and 206 from the global route. Three causes were named in the run records: the flow held every
endpoint that a port reaches 30 ps above the margin, because it did not time the shift mode's port budgets; the
clock-tree estimate took every clock wire on M5; and the two-corner sessions read the divided clocks at FF with SS's
late source latency (``two_corner.rst``). Every repair also used HB4 alone. This note gives the fix of each and the
cells before and after. The figures after are from a trial on the placed database of ``sign_b338a54`` (run
``hold_dev``, five threads, the flow of this note with the RTL of b338a54), read by ``scripts/hold_cells_by_pair.tcl``
at FF on the global-route database.

Fixes
-----

* Hold is no longer repaired at the clock-tree stage. Against the global routes, the clock-tree estimate reads the
  clk_d4 sinks 17 ps later than the clk_1g sinks, and single sinks 8 ps apart (standard deviation), whatever wire RC
  it takes (table below). The global route has the clock nets on their own layers and rule, so all hold repair moved
  there (``flow/mcp/hold.tcl``).
* Three sessions follow the global route and its setup repair: shift mode at SS and FF, the functional mode at FF
  alone, and the functional mode at SS alone. A one-corner session reads the divided clocks with that corner's own
  latency. The shift session times the shift mode's port budgets with the reference that the constraints take for
  signoff (``at_mean_arrival scan_clk``). A session without SS takes each endpoint's SS setup slack from the file
  that the setup repair wrote and spends it as it adds cells.
* Every session reads the kit's clock gates without the condition on their clock arcs, as signoff does. Without it
  the shift session timed no register behind a functional clock gate (``sign_4f47d60.rst``).
* Port endpoints are held 20 ps above the margin (``hold_port_extra``). The trial below had no such extra, and the
  signing run ``sign_4f47d60`` then missed hold on port paths after the route (``sign_4f47d60.rst``): their slack
  moved by up to 25.5 ps at SS from the global route to the end, since the route's drift and the skew stage's trims
  move the capture clock and not the reference.
* The global router keeps its routes in memory only. A new session without them gave other parasitics
  (``estimate_parasitics -global_routing`` read clk_d2's setup slack at SS as 8.4 ps against 34.4 ps from the stage's
  SPEF), so each session writes the routes to a file (``::grt::write_segments``) that the next one reads back. With
  the file the hold slack read in a new session equalled that of the session that routed (-31.84 ps at FF).
* Each endpoint gets the fewest cells that cover its need, the last one the smallest that covers the rest (HB1 to HB4,
  gains from the kit's Liberty, scaled by what the last round measured). Where a hold cell already drives the
  endpoint, a later round swaps it for a larger one before it adds a cell.

The clock-tree estimate against the global routes, SS, one corner, mean and spread of the difference over the sinks
of each clock (clock-tree database and global-route SPEF of ``sign_b338a54``):

.. list-table::
   :header-rows: 1

   * - clock wire RC of the estimate
     - clk_1g
     - clk_d2
     - clk_d4
   * - M5 (the flow's)
     - -5.6 ps, 3.1
     - -0.3 ps, 8.3
     - +11.7 ps, 8.1
   * - M6 and M7 resistance, rule capacitance (0.0122 kohm/um, 0.117 fF/um)
     - -50.2 ps, 3.0
     - -44.4 ps, 9.1
     - -34.5 ps, 8.3
   * - M6 and M7 resistance, mean capacitance of the routed clock wire (0.156 fF/um)
     - -34.7 ps, 2.8
     - -28.4 ps, 8.7
     - -18.8 ps, 8.1

No single RC moves clk_d4 against clk_1g by more than 2 ps, because one RC serves trunk, gate and leaf nets alike.
The clock-tree stage keeps M5, which is nearest for the setup repair there.

Cells by clock pair
-------------------

A cell counts for the endpoint that its chain ends at, under the launch and capture clocks of that endpoint's worst
functional hold path at FF.

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - ``sign_b338a54``, cells
     - um2
     - ``hold_dev``, cells
     - um2
   * - port
     - clk_1g
     - 2,603
     - 265.7
     - 1,373
     - 107.9
   * - port
     - clk_d4
     - 491
     - 50.1
     - 240
     - 17.8
   * - port
     - clk_d2
     - 2
     - 0.2
     - 0
     - 0
   * - clk_1g
     - clk_1g
     - 632
     - 64.5
     - 559
     - 42.3
   * - clk_1g
     - clk_d2
     - 179
     - 18.3
     - 8
     - 0.5
   * - clk_1g
     - clk_d4
     - 144
     - 14.7
     - 67
     - 4.8
   * - clk_d2
     - clk_1g
     - 71
     - 7.2
     - 46
     - 2.8
   * - clk_d2
     - clk_d2
     - 269
     - 27.5
     - 156
     - 10.0
   * - clk_d2
     - clk_d4
     - 258
     - 26.3
     - 4
     - 0.2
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
     - 518
     - 31.7
   * - all
     -
     - 5,522
     - 563.6
     - 2,971
     - 218.0

By stage: ``sign_b338a54`` added 5,316 at the clock-tree stage and 206 on the global routes. ``hold_dev`` added none at
the clock-tree stage, 520 in the shift session (17 swapped larger later), 2,451 in the FF session (401 swapped
larger), and none at SS, where the worst hold slack was 26 ps. By master: 1,092 HB1, 825 HB2, 920 HB3 and 134 HB4.
The pairs that capture on a divided clock from another clock (clk_1g to clk_d2, clk_d2 to clk_d4, clk_d4 to clk_d2)
went from 659 to 12 cells. That is the two-corner misreading.

Needs of the classes
--------------------

The port classes. A tap input's hold check at FF takes the reference register's early clock arrival (179.9 ps for
``u_deskew.g_write[0].u_write.head_seen[10]_reg``, whose late arrival is 208.7 ps), adds the minimum input delay of
30 ps and the path from the pin (11.5 ps through the input buffer), and compares the sum with the capturing register's
late arrival (225.7 ps for ``u_tap_select.g_otu[6].data[76]_reg``) plus the hold uncertainty (8 ps) and the library
hold time (5.4 ps). Reconvergence pessimism is not removed on a port path. The need is therefore

   need = (late arrival at the register - early arrival at the reference) + 8 ps + hold time + 10 ps margin - 30 ps - path

and the spread of early and late arrivals over the tap registers (176.2 to 239.1 ps required at FF) leaves it above
zero at almost every one of them. Before repair, at FF: 1,070 of the 1,114 endpoints of the OTUCn tap and 295 of the
304 of the FlexO tap were under the margin (worst -17.7 and -17.1 ps), and 240 of the 246 management inputs (worst
-12.4 ps, minimum input delay 0 ps against clk_d4's reference). Each input drives one register, so no cell can serve
two of them. The port classes now take 1,613 cells for 1,605 endpoints under the margin, each chain sized to its own
need. They stay above half of the total because of that spread, which the clock distribution sets.

The shift mode's port budgets count from the mean scan_clk arrival with a minimum input delay of 0 ps. In the trial
and in ``sign_4f47d60`` the flow's shift session saw only 42 tap registers of the OTUCn tap and 16 of the FlexO tap
with a path from their pins, because OpenSTA passed no clock through a clock gate whose arc condition held an
unknown enable (``sign_4f47d60.rst``). Signoff then found 1,368 tap inputs missing hold in shift mode at FF. The flow
now reads the clock gates without that condition, as signoff does, so the shift session repairs those paths too.

Register classes. A register-to-register path needs cells where the capture clock comes later than the launch clock by
more than the clock-to-output and wire delay less the uncertainty, the hold time and the margin. By endpoint pin, the
2,971 cells stand before 1,806 register D pins (1,613 of them on the port classes), 650 scan inputs (SI) and 515
macro input pins, whose example models ask for a hold time of 50 ps. In the shift session 388 of its 520 cells went
to macro pins.

Signing run and the port extra
------------------------------

``sign_4f47d60`` built the flow above on its own placement (the RTL without constant registers and the new global
placement): 3,142 hold cells (214.9 um2) in the three sessions, 586 in shift mode, 1,663 at FF and 893 at SS, with
577 swaps to a larger master. On that placement the port paths bind at SS rather than at FF. With the port extra of
20 ps, the same sessions on that run's global-route database add 3,416 cells (256.9 um2): 597 in shift mode, 2,802
at FF and 17 at SS, with 788 swaps.

.. list-table::
   :header-rows: 1

   * - class
     - ``sign_b338a54``
     - ``sign_4f47d60``
     - with the port extra
   * - port to clk_1g
     - 2,603
     - 1,300
     - 1,382
   * - port to clk_d4
     - 491
     - 241
     - 434
   * - other pairs
     - 2,428
     - 1,601
     - 1,600
   * - all, cells
     - 5,522
     - 3,142
     - 3,416
   * - all, um2
     - 563.6
     - 214.9
     - 256.9

Shift mode timed right
----------------------

With the clock gates read as signoff reads them (``sign_4f47d60.rst``), the shift session on that run's global
routes finds 3,088 endpoints under the margin, 1,651 of them tap inputs held to 30 ps, and adds 5,376 cells (466.7
um2, 131 swaps to a larger master). The FF and SS sessions then add none. A tap input in shift mode counts from the
mean scan_clk arrival with a minimum input delay of 0 ps, where the functional mode has 30 ps, so it needs about
30 ps more than in the functional mode and mostly takes two cells. The other 1,437 endpoints are scan inputs and
macro pins under the 10 ps margin. As a measure of the budget's weight, the same session with 30 ps on the tap
inputs in shift mode (a scratch copy of the constraints, not the project's) found 3,071 endpoints and put 4,182
cells on them in its first round. The shift constraints are not changed.

Aim
---

The aim was at most half of 5,522, 2,761 cells. It is not met. The flow that times every mode as signoff does adds
5,376 cells on the global routes of ``sign_4f47d60``, 3% fewer than ``sign_b338a54`` with 17% less area. The count is
set by the shift mode's tap budgets and by the 20 ps that port paths lose after the global route, whose cause, the
trunk estimate on the global routes (``tap_drift.rst``), is not fixed. The register classes were not reworked either:
chain order along the clock skew, and a hold time of 50 ps on the macro pins.

Not run
-------

* The port extra and the clock-gate reading were run on the global routes of ``sign_4f47d60`` alone, not through
  the route and signoff.
* The ECO now runs one session a corner (``flow/mcp/eco.tcl``).
