First whole sign-off run
========================

Run ``signoff_first`` is ``signoff run signoff/mcp.toml -j 10 -v -D build=build/mcp`` on the final database of run
``route_pass`` (flow of commit 1968125, routed after two router iterations). The views were built beside it with
``make views``, and the project's own checks were run by hand on ``final.v`` and ``final.odb`` with the same targets
that ``make signoff`` calls. The run took 80 minutes, most of it in the timing
audits behind the sdc, constrained and exceptions checks, and ended with ``SIGNOFF FAIL mcp (not signed off): 20
passed; failed: rtl, structure, routing, drc, lvs, slack, clocks, electrical, record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, placement, macros, grid, corners,
       parasitics, power, ir
     - pass
     - mutants 26 of 30 and 19 of 20; power 67.8 mW at TT; drop 0.93% (VDD) and 0.92% (VSS)
   * - slack
     - fail (34 of 36)
     - func meets setup (+25.9 ps at SS) and hold (+8.4 ps at SS, +4.4 ps at FF); shift hold -3.5 ps on 1 endpoint at
       SS and -1.2 ps on 7 at FF
   * - electrical
     - fail (7 of 13)
     - 58 pins over the 0.32 ns slew limit at SS, worst 0.357 ns, all on clock-gate SE pins of the scan_en tree
   * - structure
     - fail (4 of 6)
     - three scan lockup latches and the reserved command bits 51:48, unlisted when the run started; passes with the
       entries of commit 3da07ca
   * - lvs
     - fail (6 of 7)
     - 588 shorts, no open
   * - drc
     - fail (3 of 15)
     - 12 rules, 352 markers in all, the most on M4 (M4.S.2, 156)
   * - rtl
     - fail (3 of 6)
     - 5 outputs, 6,585 registers and 241 macro inputs differ over random cycles; 229 RTL registers and 233 netlist
       registers have no partner
   * - routing
     - fail (4 of 34)
     - the router's faults, cut shorts and spacing on V2 to V4 and M2 to M3 among them
   * - clocks
     - fail (11 of 16)
     - port skew 397 ps at SS on the divider counter flop, which starts a scan chain; clock slew 89 ps at TT (limit
       60) on 215 pins driven straight by clock gates
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet
   * - exceptions, constrained, sdc, goals
     - pass
     - \-
   * - antenna, rebuilt, frozen, levels, faults
     - N/A
     - no antenna rules in the kit; nothing listed

The rtl figures disagree with equiv, which proves the final netlist equal to the synthesised one, and with gatesim,
where every bench run passes on both netlists. The unmatched registers (for example the egress response entries) are
the likely cause, and they are not yet looked at.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - four-state run, RTL and final netlist
     - pass
     - no control output unknown after reset
   * - scan shift, final netlist
     - pass
     - 16 chains
   * - cell mix
     - pass
     - SLVT 3,144 of 115,256 cells (2.73%), utilization 57%
   * - clock tree, SS and FF, signoff's parasitics
     - fail
     - clk_1g up to 477 ps, clk_d2 467 ps, clk_d4 536 ps at SS; skew 291 ps at SS, 196 ps at FF
   * - clock pairs, signoff's parasitics
     - fail
     - shift mode hold -3 ps on 1 endpoint at FF; every other pair meets

The first runs of the clock scripts without ``--parasitics`` read about 120 ps less than signoff. Their extraction
never reached the timer, which commit 48b0c61 mends; run again, they agree with the run on signoff's parasitics.

What is left
------------

* The route itself: a clean route would clear lvs, drc and routing (``route_first.rst``).
* An ECO round for the scan_en slew and the shift-mode hold misses (``make eco``), not run.
* The rtl comparison's unmatched registers.
* The clock trees' insertion and skew.
