Full pass from an empty build folder with the converged route and the ECO stage
===============================================================================

Run ``clean_4225436`` is ``make signoff`` in a fresh clone of commit 4225436 with an empty build folder, at 12
threads, on a new machine (47 GB and 16 GB of swap). It ran every stage to the views and a first signoff run. Once
the route was known, the ECO stage and the hand-off view work were committed (dd2b86f, 77ebd03, 5275c75), pulled
into the same clone and ``make signoff SIGNOFF_RECORD=--record`` was started again in the same build folder. The
stages up to the route had unchanged inputs and were kept, so the second start ran the ECO, fill, views, signoff
and the project's checks. Together the two starts are one run from an empty folder.

Stage by stage
--------------

Synthesis, placement, the clock tree and global routing repeated ``pass_3565eff`` exactly (same netlist, same
thread count): 104,577 cells, 5,148 hold cells after the tree and 183 on the global routes, the same slacks.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 104,577 cells
   * - floorplan, power grid, placement
     - 29 min
     - setup WNS +168 / +63 / +253 ps (ideal clocks), 53%
   * - clock tree
     - 8 min
     - insertion 343 / 343 / 362 ps, 5,148 hold cells, setup +164 / +29 / +159 ps
   * - global route
     - 27 min
     - no overflow, 1,073,702 um, 183 hold cells, setup +174 / +17 / +136 ps
   * - detailed route
     - 36 min routing, 58 min stage
     - 32,952 / 3,936 / 2,718 / 70 / 13 / 13 / 0 faults, peak 20.2 GB
   * - ECO
     - 6 min
     - 11 cells swapped to RVT, hold WNS from -0.3 to +4.0 ps (flow)
   * - fill, views
     - 3 min, 14 min
     - 23,009 um2 of cells, 55%; views with the derated models

The ECO stage
-------------

The route stage's own report read one clk_1g endpoint at -0.3 ps at FF, and the first signoff run on the
unrepaired database agreed:

.. code-block:: text

   fail hold/func/FF: -0.000303 ns (at least 0), u_deskew.g_write[4].u_write.write_pointer[0]_reg/QN to
        g_deskew[4].u_deskew_ram.u_macro/waddr_in[0]; 1 of 33726 endpoints miss

The first ECO script put HB4 delay cells on the ten endpoints under 4 ps and routed their nets again. Twice the
router stopped in its first iteration on a pin that no change had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_deskew.row_bytes\[35\]_reg/SE does not have access point

The second try kept a free site on each side of the new cells and unrouted the nets of every cell beside them, and
stopped on the same pin. So the stage now swaps cells of each failing path to the RVT twin of the same cell,
which has the same footprint and pins, and no wire moves:

.. code-block:: text

   hold endpoints under 4 ps: 10
   swap place6758 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R: hold at g_deskew[4].u_deskew_ram.u_macro/waddr_in[0] -0.3 -> 3.8 ps, setup through it 584.6 ps
   swap _126763_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_R: hold at g_deskew[4].u_deskew_ram.u_macro/waddr_in[0] 3.8 -> 7.6 ps, setup through it 534.0 ps
   ...
   cells swapped to the slower flavour: 11
   hold endpoints still under 0 ps: 0

Setup did not move (+166 / +40 / +143 ps before and after), and the worst hold is +8 / +4 / +5 ps in the flow's
reading.

Signoff
-------

``signoff run signoff/mcp.toml --record -j 12`` inside ``make signoff``, 59 minutes:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  lvs          7 of 7 items passed, 718 s
   PASS  equiv        6 of 6 items passed, 721 s
   PASS  rtl          6 of 6 items passed, 860 s
   PASS  electrical   13 of 13 items passed, 868 s
   PASS  slack        36 of 36 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  clocks       16 of 16 items passed, 3347 s
   FAIL  routing      6 of 7 items passed, 3534 s
           fail pending/*: nothing fails under the pending row mcp:routing:*: remove the row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mcp (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - ``clean_97a5b5f``
     - ``clean_4225436``
   * - setup WNS, func SS
     - +3.4 ps
     - +40.2 ps
   * - hold WNS, SS / TT / FF
     - +22.6 / +12.2 / +1.2 ps
     - +28.5 / +16.3 / +5.8 ps (func), +14.5 / +12.2 / +5.8 ps (shift)
   * - routing faults by signoff's count
     - 5,885
     - 0
   * - LVS shorts, DRC markers outside the stock classes
     - 305, 290 in 9 rules
     - 0, 0
   * - wire length
     - 1,176,916 um (global route)
     - 849,265 um
   * - IR drop, power at TT
     - 0.92%, 68.3 mW
     - 0.92%, 65.7 mW
   * - SLVT share
     - 3.12%
     - 2.80%

The one failure is ours: while the check ran we had listed the routing check as open, because the router's own
checker finds markers on the saved route (next section), and the check does not count them, so it asked for the row
to go. The row is removed. A release run on the same database (``signoff run --release -j 3``, started before the
removal, 1 h 45 min) passed 29 checks under the release bars, the record check among them (19 of 19 against the file
that the main run had just written), and failed only on the same row, and a routing-only run after the removal (``signoff run --only routing``) passed 6 of 6 items. The LVS
shorts and DRC markers of ``clean_97a5b5f`` came with its unfinished route and are gone with the converged one.

The project's checks in the same ``make signoff``:

.. code-block:: text

   FOUR-STATE PASS            (RTL)
   FOUR-STATE ERROR           (final netlist: dut.clk_d4 no longer exists, see below)
   SCAN SHIFT PASS
   CLOCK TREE FAIL            SS: skew 113.5 ps over 80 ps; insertion 348.2 / 351.4 / 370.1 ps, met; FF skew 76.2 ps
   CLOCK PAIRS FAIL           clk_d2 pairs "no paths"; shift hold -190 ps at 42 clock-gate enables
   CELL MIX PASS              SLVT 2.80%
   VIEWS ABSTRACT PASS
   VIEWS LIBERTY PASS         6,020 arcs a corner, setup, hold and insertion within 0.01 ps, outputs -0.29 to -0.75 ps

The failing cases all rejected their faulty inputs except ``four_state_netlist_bad``, which stopped on the same
missing net (exit 2, not 1). The summary of this second start (99 minutes):

.. code-block:: text

   flow PASS, signoff FAIL (routing row), four_state PASS, four_state_netlist ERROR, scan_shift PASS,
   clock_tree OPEN (pending), clock_pairs FAIL, cell_mix PASS, views_abstract PASS, views_liberty PASS,
   failing_cases FAIL (four_state_netlist_bad)
   SIGN-OFF SUMMARY FAIL, not passed: signoff four_state_netlist clock_tree clock_pairs failing_cases

Three of these are faults of our scripts, not of the design. The clock script names the divider gate's output net
after its trunk, so the four-state bench could not find ``dut.clk_d4`` in the final netlist; the script now finds the
net on the gate's output (0eb5d68), and on the same netlist it passes with 240 clk_d4 edges, and its failing case
(reset cut) now fails as it must, with ``mgmt_in_ready unknown``. The clock-pair script read the constraints with the 191 tied-high gate enables in place,
and OpenSTA passes no edge through such a gate, so clk_d2 had no paths and the clock-gating checks in shift mode were
read against the wrong arrivals. With the enables freed first (as the flow does), the same database gives
CLOCK PAIRS PASS: every clk_d2 pair has paths, and shift hold reads +7 ps at SS and +4 ps at FF (commit 5f4564c;
the table is in ``clock_pairs.rst``).

The clock tree is the design's one miss. Insertion is met at every clock, skew is met at FF and missed by 33.5 ps at
SS, where the latest sinks are the counter bank's clk_d4 flops (370.1 ps) and the earliest a clk_d2 feed flop of
engine 1 (256.6 ps). ``cts_sizing_held.rst`` has the third approach and why it fell short.

Router against its checker
--------------------------

The router ended at 0 faults, but ``drt::check_drc`` on the saved route of the same stage finds markers. In the west
strip (x under 45.5 um) it gives 56 markers with the 2.43 um GCell grid that signoff sets, and 142 with the router's
own 0.57 um grid (86 end-of-line keep-out, 25 metal spacing, 16 corner spacing, 13 end-of-line spacing, 2 minimum
width; 63 on M2, 59 on M3, 15 on M4, 5 on M5). The count depends on the grid, so the markers sit where the checker's
regions cut the wires, but we have not shown whether they are real. Signoff's routing check lists them and does not
count them, and the DRC deck passes. Later analysis on the route of ``sign_a4f307b`` (``checker_markers.rst``) traced
every such marker to the checker's tiling.


Not checked
-----------

* The four-state netlist run and the clock-pair script passed by hand on this database, not inside a ``make signoff``.
* No one-corner skew reading at global route, and no routed check of the third skew approach.
* The router-checker markers above were not explained on this route; ``checker_markers.rst`` traces them on a later one.
* ``make test`` was not run again; the changes since its last run touch only the back end and the project's checks.
