Signing run at 4b52198: the six port-fault mends signed off
==========================================================

Run ``sign_4b52198`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 4b52198, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 01:02 and ended at 04:24 (3 hours 22 minutes).
Commit 4b52198 has the RTL and flow of ``sign_595b196`` (commit 595b196); the commits between them change only the
records, the documents and ``handoff/``, which holds the views of ``sign_595b196``. Nothing was pulled into the clone
while it ran.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGN-OFF SUMMARY PASS

``record`` is not applicable because the run writes ``runs/signoff.csv`` (``--record``); the commit that holds this
record takes that file from the run. Every project check passed: four-state (RTL and final netlist), scan shift (16
chains, 16,200 flops), clock tree, clock pairs (every pair met), cell mix, the abstract and Liberty view checks, and
the failing case of each. The clock drift step is a report, which passes while it reads every one of the 59 taps over
its 8 ps aim: the taps came out up to 38.9 ps earlier on the route than on the global routes' estimate, as in
``sign_595b196``.

Release run
-----------

``signoff run signoff/mcp.toml --release -j 12 -D build=build/mcp --out build/signoff/release`` then ran in the same
clone, at commit 0f8dae1 (this record's figures in ``runs/signoff.csv``), on the unchanged build folder, from 04:28 to
05:21:

.. code-block:: text

   SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed 19 of 19 items against the recorded figures. At a release, mutants count the design's own twelve
runs alone: 86.7% over all modules (26 of 30; survivors 12, 17, 21 and 27) and 95.0% in control logic (survivor
107), both at or over their bars.

The same layout as sign_595b196
-------------------------------

Every stage repeated ``sign_595b196``. What was compared, between the two build folders:

* the stage logs of synthesis to the views (floorplan, power grid, placement, clock tree, global route and its three
  hold sessions, balance, detailed route, the four skew sessions, the four ECO sessions, finish, the three view
  sessions), with lines of times and memory left out: equal;
* the databases up to the clock tree (``2_floorplan.odb`` to ``5_cts.odb``): equal byte for byte. ``6_grt_setup.odb``,
  the global route's first database, differs in 100 bytes of the file while every log line is equal; the databases
  after it were not compared byte for byte;
* the final netlist ``final.v``: equal. The GDS files differ from byte 16 on, where the GDS header holds its date;
* the views: ``mcp.lef``, ``mcp_SS.lib`` and ``mcp_FF.lib`` equal ``handoff/`` byte for byte, and signoff's
  ``rebuilt`` check passed 3 of 3;
* signoff's figures (``report.json``): equal except the simulation time, the branch coverage over all runs (98.79%
  against 98.64%) and the mutant score over all modules (96.7% against 90.0%), since the extra runs of c5eea87, which
  catch mutants 17 and 27, came after 595b196.

The detailed route took 34 minutes 40 seconds of routing (peak 20.3 GB) and ended with 0 faults, as in
``sign_595b196``. The stage-by-stage figures of that record (cells, hold cells, repairs, skew on each stage) therefore
hold for this run.

Stage times
-----------

From the stage logs' times: synthesis 01:05, placement 01:14, clock tree 01:20, global route and hold sessions 01:57,
balance 01:59, detailed route 02:50, skew stage 02:56, ECO 03:01, fill and views 03:11. Signoff ran from 03:12 to
04:03 and the project's checks to 04:24.

Figures
-------

Signoff's unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_4b52198``
   * - setup slack, functional mode, SS / TT / FF
     - +12.8 / +185.1 / +258.3 ps (worst: ``u_byte_order.g_emit[0].u_emit.channel[4]_reg`` to
       ``u_deskew.row_bytes[207]_reg/D``, clk_d2)
   * - hold slack, SS / TT / FF, functional and shift mode
     - +11.0 / +6.0 / +4.0 ps
   * - setup slack, shift mode, SS
     - +3,822 ps (10 ns scan clock)
   * - skew over the three clocks (``scripts/check_clock_tree.py``)
     - 76.8 ps at SS, 67.2 ps at FF (limit 80)
   * - latest sink at SS, clk_1g / clk_d2 / clk_d4
     - 346.4 / 343.0 / 348.1 ps (limits 350 / 420 / 420)
   * - cells after synthesis, placed cells, registers
     - 104,545; 112,514; 16,200
   * - cell area, utilization, die
     - 15,820.6 um2; 55.7%; 168.48 x 251.64 um (42,396.3 um2)
   * - SLVT share (``scripts/check_cell_mix.py``)
     - 2,945 of 112,514 cells, 2.62%
   * - power on the workload, TT
     - 66.58 mW: macros 50.99, clock 5.66, sequential 5.51, combinational 4.43, leakage 1.93
   * - static IR drop
     - 0.92% (6.4 mV)
   * - wire length, router faults, DRC
     - 861,746 um; 0; pass on the 89 windows that signoff drew
   * - egress words a clk_d4 cycle, eof latency (workload)
     - 0.9615; 13.25 clk_d4 cycles
   * - coverage, design's own bench / all runs
     - lines 99.5% / 99.5%; branches 98.6% / 98.8%
   * - mutants, design's own bench / all runs
     - all modules 86.7% / 96.7%; control logic 95.0% / 95.0%; survivors 21 and 107
   * - hold cells (from ``sign_595b196``, the same database)
     - 6,320 cells, 541.6 um2, all from the shift session
