Signing run at 4f47d60: hold misses on port paths after the route
=================================================================

Run ``sign_4f47d60`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 4f47d60, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 18:26:43. It is the first run of the release
1.2 flow: the RTL without its constant registers, tie cells shared after global placement, global placement without
the synthesis buffers and with the frame banks' bus strip, hold repaired on the global routes in one session a mode
and corner, and an ECO in one session a corner. Nothing was pulled into the clone while it ran.

Result: hold is missed on port paths in the functional mode at SS and on most tap inputs in shift mode, so the run
cannot sign off. Setup, skew, routing and the other checks that had ended by the landing of this work passed. The
causes and the fixes are below.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 18:30
     - 103,043 cells; core 164.86 x 247.32 um at 53% (166.32 x 249.48 um in ``sign_b338a54``)
   * - global placement, placement
     - 18:38
     - global placement 6.6 minutes, 7 routability rounds; tie cells 1,013 to 129; floorplan rules 15 of 15; setup
       +184 / +50 / +282 ps (ideal clocks)
   * - clock tree
     - 18:42
     - setup +162 / +10 / +222 ps; no hold repair
   * - global route and setup repair
     - 19:13
     - no overflow; pin access about 20 minutes; clk_d2 ends at -17 ps at SS on 19 endpoints (deskew read pointers)
   * - hold sessions
     - 19:19
     - shift 586 cells, FF 1,663 cells and 194 larger masters, SS 893 cells and 383 larger masters; 3,142 cells,
       214.9 um2
   * - balance
     - 19:21
     - 128.3 to 88.9 ps at SS (target 68), clk_1g latest 355.8 ps, clk_d4 375.0 ps; setup at SS then +12.3 ps
   * - detailed route
     - 20:22
     - 0 faults, routing 35.8 minutes, peak 19.5 GB; setup +192 / +28 / +239 ps
   * - skew stage
     - 20:27
     - SS 91.8 to 76.9 ps, FF 74.8 ps; clk_1g latest 343.3 ps, clk_d4 354.8 ps
   * - ECO
     - 20:31
     - FF list 195 endpoints under 4 ps, 330 candidates, all 330 keep setup at SS; SS 103 swaps, 50 endpoints left
       under 0 (worst -8 ps, clk_1g); FF 119 swaps, 2 left under 0; shift 1 swap, 11 left under 0 (worst -11 ps)
   * - fill, views
     - 20:39
     - views at SS and FF
   * - signoff
     - 21:35
     - SIGNOFF FAIL on slack (hold) and rebuilt, 27 passed; timing audit 48 minutes

The flow to the views took 2 hours 13 minutes, against 2 hours 33 minutes in ``sign_b338a54``.

Signoff's verdict
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  rtl          7 of 7 items passed, 835 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  routing      6 of 6 items passed, 3082 s

The project's checks: four-state (RTL and netlist), scan shift, clock tree (skew 76.9 ps at SS and 74.8 ps at FF
with signoff's parasitics, clk_1g latest 343.3 ps), cell mix and both view checks pass. Clock pairs fails on the same
hold misses as the slack check.

Rebuilt fails because ``handoff/`` holds the views of ``sign_b338a54``, as in every run with a new layout. The run
wrote its figures to the clone's ``runs/signoff.csv``; they are not taken into the repository, since the run failed.
Figures against ``sign_b338a54`` (signoff's report):

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_b338a54``
     - ``sign_4f47d60``
   * - cells after synthesis, placed cells
     - 104,564, 110,559
     - 103,030, 105,516
   * - registers
     - 16,130
     - 15,996
   * - cell area, utilization
     - 15,797 um2, 55.6%
     - 15,178 um2, 55.1%
   * - setup, functional, SS / TT / FF
     - +61.5 / +219.9 / +265.3 ps
     - +27.7 / +269.4 / +311.2 ps
   * - hold, functional, SS / TT / FF
     - +9.1 / +6.8 / +4.6 ps
     - -5.9 / +1.1 / +4.2 ps
   * - hold, shift, SS / TT / FF
     - +9.1 / +6.8 / +1.3 ps
     - -35.2 / -27.9 / -24.4 ps
   * - latest clock arrival (signoff)
     - 305.7 ps
     - 313.8 ps
   * - power at TT: total, macros, clock, sequential, combinational, leakage
     - 65.9, 51.0, 5.57, 5.33, 4.00, 1.93 mW
     - 65.1, 51.0, 5.46, 5.28, 3.42, 1.92 mW
   * - static IR drop
     - 0.92%
     - 0.93%
   * - wire
     - 861,002 um
     - 800,069 um
   * - hold cells, tie cells
     - 5,522, 1,453
     - 3,142, 507

Signoff's slack check
---------------------

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 605 s
           fail hold/func/SS: -0.005918 ns (at least 0), otu_tap_data[1023] to u_tap_select.g_otu[7].data[127]_reg/D; 42 of 33485 endpoints miss
           fail hold/shift/SS: -0.035206 ns (at least 0), otu_tap_data[1023] to u_tap_select.g_otu[7].data[127]_reg/D; 1048 of 33485 endpoints miss
           fail hold/shift/TT: -0.027911 ns (at least 0), ...; 1340 of 33485 endpoints miss
           fail hold/shift/FF: -0.024436 ns (at least 0), ...; 1368 of 33485 endpoints miss

Shift-mode hold on the tap inputs
---------------------------------

In shift mode the tap inputs count from the mean scan_clk arrival with a minimum input delay of 0 ps, so a tap
register needs about 30 ps more there than in the functional mode. The flow's shift session saw 42 tap registers of
the OTUCn tap with a path from their pins, and signoff saw 1,368 missing hold at FF. The kit's clock gates carry the
condition ``(ENA) + (!ENA * SE)`` on their clock arcs. With scan_en held at 1 and the enable not constant, OpenSTA
passed no clock through the gate in the flow's sessions (the gate output's arrival read -INF), so every register behind
a functional clock gate had no hold check in shift mode. Signoff reads the SEQ Liberty with that condition taken out
of the ten clock arcs. The flow now reads a copy made the same way (``clock_gate_liberty`` in ``flow/lib/design.tcl``),
and on this run's final database its shift session then reads the path above at -25.5 ps, where signoff's extraction
gives -24.4 ps. In ``sign_b338a54`` these paths passed (+1.3 ps) only because the flow held every port endpoint 30 ps
above the margin in the functional mode.

Hold on port paths after the global route
-----------------------------------------

At SS and FF every endpoint left under 0 after the ECO is a port path (tap inputs into the tap selection), and the
two worst in shift mode are tap valid inputs; the other nine shift-mode misses were not read one by one. On the global routes the hold sessions had held them to 10 ps. We read the hold slack of
every endpoint under 40 ps on the global-route database (``6_grt.odb`` with its SPEF) and on the final one
(``6_eco.odb`` with the route's SPEF), one corner a session:

.. list-table::
   :header-rows: 1

   * - corner, paths
     - endpoints
     - drift mean
     - 90%
     - largest
     - under 0 at the end
   * - SS, from ports
     - 1,321
     - 8.3 ps
     - 23.1 ps
     - 25.5 ps
     - 50
   * - SS, from registers
     - 826
     - 1.7 ps
     - 5.5 ps
     - 28.6 ps
     - 0
   * - FF, from ports
     - 1,582
     - 19.6 ps
     - 28.9 ps
     - 30.6 ps
     - 2
   * - FF, from registers
     - 21,509
     - 0.3 ps
     - 1.6 ps
     - 21.5 ps
     - 0

A port path's budget counts from the register nearest the mean arrival of its clock (``at_mean_arrival``), and that
register changed from ``u_tap_select.g_otu[5].u_select.entry[28]_reg`` on the global routes to
``u_deskew.g_write[0].u_write.head_framer_reg`` on the final database. The route moved the taps by different amounts,
and the skew stage slowed the early branches, among them those of tap registers. A register path sees both ends move
together, but a port path sees only the capture. One path at SS after the ECO:

.. code-block:: text

   283.6  u_deskew.g_write[0].u_write.head_framer_reg/CLK   (reference, early)
    30.0  input external delay
   343.9  u_tap_select.g_otu[7].data[127]_reg/D             (after input11289, swapped to RVT)
   339.6  u_tap_select.g_otu[7].data[127]_reg/CLK           (late), +8.0 uncertainty, +4.3 hold
    -8.0  slack

The ECO's swaps gain about 7 ps on an input buffer, and in shift mode it may not touch a cell that feeds a functional
pin. The fix (commit 9775ddc) holds port endpoints 20 ps above the margin again, which covers the largest drift at SS
with 4.5 ps to spare. On this run's global-route database the hold sessions then add 3,416 cells (256.9 um2) against
3,142 (214.9 um2) without it.

Not done
--------

* The flow was not routed again with either fix.
* The failing cases of the project's checks were still running when this record was written.
* The cause on the estimate's side, the layer table's capacitance on the trunk's double-spaced M6 and M7 wires
  (``tap_drift.rst``), is not fixed.
