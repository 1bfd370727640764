Signing run at 13e92be: the three port-fault mends signed off
==============================================================

Run ``sign_13e92be`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 13e92be, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 09:38 and ended at 13:20 (3 hours 41 minutes). Commit
13e92be has the RTL mends of the hunt after a row loss, beats missed in a hunt and a disable during an alignment soft
reset (63579dd), their bench runs, the ECO's setup pass (cf6461b), and in ``handoff/`` the views of run
``flow_cf6461b``. Nothing was pulled into the clone while it ran. A signoff run on ``flow_cf6461b``'s own database
(``--only`` every check but the bench, coverage and mutants, 3 jobs) ran beside its first two hours and passed every
check it ran except ``goals``, which needs the bench's figures.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGN-OFF SUMMARY PASS

``record`` is not applicable because the run writes ``runs/signoff.csv`` (``--record``); the commit that holds this
record takes that file from the run. Every project check passed: four-state (RTL and final netlist), scan
shift, clock tree (skew 76.9 ps at SS and 72.7 ps at FF, clk_1g latest 347.2 ps), clock pairs, cell mix (SLVT 3,184 of
111,096 cells, 2.87%), the abstract and Liberty view checks, and the failing case of each. The clock drift step is a
report, which passes while it reads all 64 taps over its 8 ps aim: the taps came out up to 39.0 ps earlier on the
route than on the global routes' estimate (``clock_trunk_b_0100_out``).

The same layout as flow_cf6461b
-------------------------------

The databases from the floorplan to the clock tree, the detailed route (``6_route.odb``), the ECO's database and the
final database (``final.odb``) equal those of ``flow_cf6461b`` byte for byte, and so does the final netlist. The route's
SPEF differs only in its date line. ``6_grt.odb`` and ``6_balance.odb`` differ in some bytes while their logs are equal,
as in ``sign_4b52198``. The views equal ``handoff/``, and signoff's ``rebuilt`` check passed 3 of 3. The ECO's SS pass
made the same one swap:

.. code-block:: text

   setup endpoints under 10 ps at SS: 2
   swap _144372_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL: setup at u_byte_order.g_emit[1].u_emit.fcs32_reg/D -6.1 -> 17.1 ps

Figures
-------

Signoff's figures unless the row says otherwise. ``sign_4b52198`` is the block before the three mends.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``sign_4b52198``
     - ``sign_13e92be``
   * - signoff verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - cells after synthesis
     - 104,545
     - 104,254
   * - placed cells, cell area
     - 112,514, 15,820.6 um2
     - 111,096, 15,745.6 um2
   * - hold cells (flow's shift session)
     - 6,320 (541.6 um2)
     - 4,837 (394.1 um2)
   * - setup slack, functional mode, SS
     - +12.8 ps (row-ready path)
     - +17.1 ps (lost-word path)
   * - hold slack at SS / TT / FF, both modes
     - +11.0 / +6.0 / +4.0 ps
     - +13.4 / +7.2 / +4.05 ps
   * - skew over the three clocks, SS / FF (clock-tree check)
     - 76.8 / 67.2 ps
     - 76.9 / 72.7 ps
   * - latest sink at SS, clk_1g / clk_d2 / clk_d4
     - 346.4 / 343.0 / 348.1 ps
     - 347.2 / 351.2 / 354.6 ps
   * - SLVT share
     - 2.62%
     - 2.87%
   * - power on the workload, TT
     - 66.6 mW
     - 66.5 mW
   * - static IR drop
     - 0.92%
     - 0.93%
   * - mutants, all modules / control logic (extra runs included)
     - 96.7% / 95.0%
     - 96.7% / 95.0% (survivors 21 and 107)
   * - coverage, lines / branches (extra runs included)
     - 99.5% / 98.8%
     - 99.5% / 98.8%
   * - egress words a clk_d4 cycle, eof latency
     - 0.9615, 13.25 cycles
     - 0.9615, 13.25 cycles

The worst setup path at SS is now the byte order's lost-word path, from ``u_byte_order.lost_pending[0]_reg`` to
``u_byte_order.g_emit[1].u_emit.fcs32_reg``, at +17.1 ps after the ECO's swap; the row-ready path of ``sign_4b52198``
is no longer the worst. The worst hold path at FF, +4.05 ps in both modes, runs from the deskew writers' holding
registers (``u_deskew.g_write[3].u_write.head[10]_reg``) into their macros.

What was not run
----------------

No release run (``signoff run --release``) was made on this build folder. The CI time of ``.ci/run`` with the three
new bench runs was not measured.
