Clock skew, fourth approach: balance by threshold voltage
========================================================

Run ``skew_flavours`` is a set of scratch sessions and one scratch pass of the new skew, ECO and finish stages (commit
d44783c) on the databases of run ``clean_4225436``: its placed database for the clock-tree sessions and its routed
database with the route stage's SPEF for the rest. Nothing of ``clean_4225436`` was changed; the scratch results lie
outside the build folder. It decided the skew stage that ``make signoff`` now runs between the route and the ECO.

The cause that it answers
-------------------------

Three approaches had missed the skew limit of 80 ps over the three clocks (``cts_trunks``, ``cts_sizing_held``); the
route of ``clean_4225436`` read 113.5 ps at SS. Read per tap (scratch session, the tree as built, SS alone, placement
estimate with every clock wire on M5), the latest sink sits under a counter-bank tap of clk_d4 and the earliest under
a clk_d2 tap with three sinks:

.. list-table::
   :header-rows: 1

   * - stage of the path
     - latest sink (clk_d4, tap ``a_0010``)
     - earliest sink (clk_d2, tap ``b_1001``)
   * - tap buffer output, late
     - 256.1 ps (6 drivers)
     - 233.4 ps (1 driver)
   * - gate clock pin, late
     - 293.4 ps (driver with 10 gates)
     - 258.3 ps
   * - gate output, late
     - 324.9 ps (3 leaves, slew 30.7 ps)
     - 274.2 ps (1 leaf, slew 8.7 ps)
   * - sink, early / late
     - 306.5 / 361.8 ps
     - 255.3 / 295.2 ps

Every level of the heavy branch is slower, and its cells are already the strongest SLVT buffers and gates, so the
latest sink can't be brought in by sizing (the third approach stopped there). The early branches can be slowed. A
slower flavour of the same cell (SLVT, LVT, RVT) keeps the footprint and pins, so it can be taken on the routed
database without moving a cell or a wire, and with the parasitics that sign-off itself extracts. On the branch above,
moving its four cells from SLVT to LVT raised the early arrival from 255.3 to 268.0 ps, and to RVT to 292.2 ps.

The procedure (``balance_clock_flavours``, flow/lib/backend.tcl): from the tree heads down, each clock buffer and gate
whose earliest sink is below the floor takes the next slower flavour while every sink below it stays under its clock's
cap, and stops once its earliest sink reaches the floor. The floor is the latest sink of all less the target (77 ps),
the cap the insertion limit less a margin (clk_1g 348.5 ps, the divided clocks 415 ps) or the latest sink of all,
whichever is lower.

Clock-tree stage, scratch sessions
----------------------------------

The placed database of ``clean_4225436``, the distribution built as the flow builds it, SS alone, placement estimate,
no timing repair. Caps of 340 ps (clk_1g) and 410 ps, target 70 ps. ``gate_max_buffers`` and ``tap_group`` are the
leaf buffers a gate and the gates a tap driver (3 and 10 in the flow).

.. list-table::
   :header-rows: 1

   * - session
     - clk_1g (ps)
     - clk_d2 (ps)
     - clk_d4 (ps)
     - skew (ps)
   * - as built (the flow's tree)
     - 262.6-343.3
     - 255.3-342.5
     - 266.8-361.8
     - 106.5
   * - as built, flavour balance (386 cells moved, 49 s)
     - 285.0-342.7
     - 291.8-361.1
     - 291.8-361.1
     - 76.1
   * - gate_max_buffers 2
     - 255.6-349.0
     - 255.3-342.9
     - 263.2-357.8
     - 102.6
   * - gate_max_buffers 2, flavour balance (339 cells)
     - 284.4-348.6
     - 288.5-354.8
     - 287.9-357.6
     - 73.2
   * - gate_max_buffers 2, tap_group 8
     - 255.6-339.8
     - 255.3-339.7
     - 263.1-354.5
     - 99.2
   * - gate_max_buffers 2, tap_group 8, flavour balance (201 cells, 22 s)
     - 283.9-339.9
     - 285.1-352.9
     - 284.5-354.2
     - 70.3
   * - gate_max_buffers 1
     - \-
     - 255.3-342.6
     - 264.5-356.1
     - 100.8

For comparison, the sizing of the third approach reached 80.6 ps at this stage after 35 minutes. The balance at the
clock-tree stage is not in the flow: a changed tree changes timing repair, global routing and the route, and the
route of ``clean_4225436`` is known to converge. It is the next step if the routed balance ever runs out of room.

Routed database
---------------

The route of ``clean_4225436`` (``6_route.odb``) with the route stage's SPEF, SS alone; the same SPEF read by
``scripts/check_clock_tree.py`` gives exactly the figures of sign-off's parasitics of that run (113.5 ps). Caps
348.5 ps (clk_1g) and 415 ps, target 77 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - route of ``clean_4225436``
     - after the skew stage
   * - SS insertion clk_1g / clk_d2 / clk_d4 (ps)
     - 257.9-348.2 / 256.6-351.4 / 265.2-370.1
     - 291.8-348.4 / 297.3-369.5 / 293.1-369.8
   * - skew at SS
     - 113.5 ps
     - 78.0 ps
   * - FF insertion clk_1g / clk_d2 / clk_d4 (ps)
     - \-
     - 187.2-238.2 / 191.0-244.1 / 188.7-251.5
   * - skew at FF
     - 76.2 ps
     - 64.2 ps
   * - clock cells moved
     - \-
     - 320 of 2,700 (353 steps, 40 s; stage 2 minutes)
   * - setup WNS at SS, one-corner session
     - +40.2 ps
     - +40.2 ps
   * - hold WNS at FF, one-corner session, before the ECO
     - -0.3 ps
     - +2.7 ps
   * - ECO (flow's two-corner session)
     - 11 data cells to RVT
     - 9 data cells to RVT, every hold endpoint at 4 ps or more

The skew figures after the skew stage were read by ``scripts/check_clock_tree.py`` on the finished database of this
scratch pass (skew, ECO and finish stages): CLOCK TREE PASS. The SS skew is bound by clk_1g, whose earliest sink can't
rise further under its cap of 348.5 ps; the margin is 2.0 ps on skew and 1.6 ps on clk_1g insertion.

Sign-off on the scratch database
--------------------------------

``signoff run signoff/mcp.toml --only slack,clocks,electrical,drc,lvs -j 3`` on the finished scratch database (the
synthesis netlist of ``clean_4225436``): lvs 7 of 7, electrical 13 of 13 and drc 3 of 3 passed, so the mixed flavours
in the clock tree break no rule. Slack failed 3 of 36 items, all one endpoint in shift mode:

.. code-block:: text

   fail hold/shift/SS: -0.009468 ns (at least 0), scan_in[2] to u_deskew.g_write[7].u_write.accumulated[3]_reg/SI
   fail hold/shift/TT: -0.002578 ns ...   fail hold/shift/FF: -0.000821 ns ...

The flop is the first of chain 2, under an early clk_1g tap. In shift mode the port budgets count from the mean
arrival of the three trees: the stage moved that reference by 13.7 ps (284.9 to 298.7 ps at SS) and the flop's clock
by 37.6 ps (307.4 to 345.0 ps), so the +14.5 ps that ``clean_4225436`` had became -9.5 ps. The ECO timed only the
functional mode. It now has a second session for shift mode (flow/mcp/eco_shift.tcl), which may swap only cells that
feed scan inputs alone, so that no functional path gets slower. It swapped the path's one buffer (``input9720``,
BUFx2 LVT to RVT; -13.5 to -2.0 ps in the flow's two-corner reading). Signoff's slack check on the database finished
after it: 36 of 36 items passed, setup +40.2 ps, hold +2.1 ps (the same endpoint). The clock check of the first
sign-off session had not ended when this was written.

Not run here: the other sign-off checks on this scratch database, and the stages up to the route, which
``make signoff`` repeats from an empty folder (run ``clean_d44783c``).

Balance at the clock-tree stage, routed (scratch)
-------------------------------------------------

After ``clean_d44783c`` missed, the clock-tree stage was run again in a scratch folder on the placed database of
``clean_4225436`` with ``gate_max_buffers`` 2, ``tap_group`` 8 and the flavour balance in a session of SS alone (caps
340 and 410 ps, target 70 ps), then timing repair, global routing (3 threads) and detailed routing (4 threads), and
the skew stage. Nothing of it is in the flow.

.. list-table::
   :header-rows: 1

   * - point
     - clk_1g (ps)
     - clk_d2 (ps)
     - clk_d4 (ps)
     - skew (ps)
   * - clock-tree stage, after the balance
     - 283.9-339.9
     - 285.1-352.9
     - 284.5-354.2
     - 70.3
   * - global route (SS alone)
     - 288.6-352.7
     - 290.8-366.5
     - 288.3-367.2
     - 78.9
   * - route SPEF, before the skew stage
     - 283.1-352.2
     - 284.7-362.1
     - 287.8-380.8
     - 97.7
   * - after the skew stage (207 slowed, 3 sped up)
     - 290.5-348.9
     - 303.9-378.2
     - 303.9-380.5
     - 90.1

5,252 hold cells after the tree (5,148 in the flow), 162 on the global routes; setup at global route +169 / +10 /
+131 ps; the router reached 0 faults in seven iterations. The counter bank's clk_d4 taps gained 13.6 ps from the
global routes to the routed SPEF here, 3 ps in ``clean_4225436`` and about 4 ps in ``clean_d44783c`` (after 15 ps
more at global route). That late end, which no flavour can speed up, is what the skew stage can't meet: the next
step is structural, to give the counter bank's taps shorter nets (more taps or own legs over the bank, and tap
drivers with fewer, closer gates), so that their latest sink stays some 15 ps under the others whatever the route.
