Signing run at 595b196: the six port-fault mends laid out
=========================================================

Run ``sign_595b196`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 595b196, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 21:15. It lays out the RTL mends of the six
faults seen at the ports (commit 0318b0c) with the release 1.2 flow, in which the global-route hold sessions hold the
sixteen scan inputs 70 ps over the margin (commit bc2f271, after ``sign_f79a9f5``). Nothing was pulled into the clone
while it ran.

Stage by stage
--------------

From the stage logs' times.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 21:20
     - 104,558 cells (103,043 at 4034a91); core 166.32 x 249.48 um, starting at 52.6%
   * - global placement, placement
     - 21:27
     - floorplan rules 15 of 15; 112 long wires and the fanout cap, 1,489 buffers in 630 nets
   * - clock tree
     - 21:31
     - setup at SS on the estimate +140 / +1 / +180 ps (clk_1g, clk_d2, clk_d4)
   * - global route and setup repair
     - 22:02
     - no overflow; 457 slew, 48 fanout, 3 capacitance violations and 105 long wires, 1,137 buffers in 412 nets;
       setup at SS +114 / +8 / +194 ps
   * - hold sessions
     - 22:09
     - shift 6,320 cells (541.6 um2) and 58 larger masters, from -78 ps at FF on 2,333 endpoints; FF and SS
       sessions 0 cells
   * - balance
     - 22:11
     - 86.1 ps over the three clocks on the global routes, clk_1g latest 370.5 ps
   * - detailed route
     - 23:06
     - 0 faults after 37.5 minutes of routing, peak 20.0 GB; setup at SS +54 / +9 / +68 ps on the route's SPEF;
       clk_1g latest 333.6 ps
   * - skew stage
     - 23:12
     - 89 to 76.7 ps at SS, 67.2 ps at FF over the three clocks; clk_1g latest 346.4 ps at SS
   * - ECO
     - 23:18
     - FF list 20 endpoints under 4 ps, 24 candidates, all 24 keep setup at SS; SS 0 swaps, FF 20 swaps, shift
       none; no endpoint under 0
   * - fill, views
     - 23:21
     - views at SS and FF
   * - signoff
     - 00:30
     - SIGNOFF FAIL on rebuilt, 28 passed
   * - the project's checks
     - 00:47
     - every one passes

The flow to the views took 2 hours 6 minutes.

Signoff's verdict
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   FAIL  rebuilt      0 of 3 items passed, 1 s
           fail handoff/mcp.lef: differs from build/mcp/views/mcp.lef
           fail handoff/mcp_SS.lib: 7518 entries differ from build/mcp/views/mcp_SS.lib: ...
           fail handoff/mcp_FF.lib: 7503 entries differ from build/mcp/views/mcp_FF.lib: ...
   PASS  slack        36 of 36 items passed, 792 s
   PASS  electrical   13 of 13 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 1231 s

``rebuilt`` fails on every new layout: the LEF differs in the extent of its routing obstructions (250.835 against
250.883 um) and the Liberty views in their timing. The views of this run are copied into ``handoff/`` in the commit
that records it; a second ``make signoff`` from a fresh clone of that commit is what can print SIGNOFF PASS, and it
has not been run. Every other check passed: the bench, gate-level simulation of every run on both netlists,
equivalence, coverage (lines 99.5%, branches 98.6%), mutants (90.0% over all modules with the extra runs of 595b196,
95.0% in control logic; the survivors 17 and 27 of the mends' logic were caught by the runs of c5eea87, which this
run predates), crossings, slack, electrical, DRC, LVS, IR drop and the constraint checks.

The worst setup path at SS is the byte order's row-ready path (known weaknesses, section Row-ready path of the byte
order), from ``u_byte_order.g_emit[0].u_emit.channel[4]_reg`` to ``u_deskew.row_bytes[207]_reg/D``, at +12.8 ps; the
route's SPEF had read clk_d2 at +9 ps. Every project check passed: four-state (RTL and netlist),
scan shift (16 chains, 16,200 flops) and the clock tree (skew 76.8 ps at SS, 67.2 ps at FF, clk_1g latest 346.4 ps),
clock pairs (every pair met), cell mix (SLVT 2,945 of 112,514 cells, 2.62%) and the abstract check.
The clock drift report reads 59 taps over its aim: the taps came out up to 38.9 ps earlier on the route than on the
global routes' estimate. The Liberty view check and the failing cases of every project check passed too. The run ended
at 00:47, its summary failing on signoff's verdict alone.

Hold cells of the final database by clock pair (``scripts/hold_cells_by_pair.tcl``): 6,320 cells, 541.6 um2, all
from the shift session; 4,156 (379.1 um2) on port paths into clk_1g and 511 into clk_d4. By master: HB1 1,943, HB2
490, HB3 283, HB4 3,604.

Before and after
----------------

Release 1.1 is run ``sign_b338a54``. Signoff's figures unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_b338a54``
     - ``sign_595b196``
   * - setup slack, functional mode, SS
     - +61.5 ps
     - +12.8 ps
   * - hold slack at SS / TT / FF, both modes
     - +9.1 / +6.8 / +4.6 ps (functional), +1.3 ps shift at FF
     - +11.0 / +6.0 / +4.0 ps
   * - skew over the three clocks, SS / FF (clock-tree check)
     - 76.8 / 61.0 ps
     - 76.8 / 67.2 ps
   * - latest sink at SS, clk_1g / clk_d2 / clk_d4
     - 337.9 / 341.3 / 347.2 ps
     - 346.4 / 343.0 / 348.1 ps
   * - placed cells
     - 110,559
     - 112,514
   * - power on the workload, TT
     - 65.9 mW
     - 66.6 mW
   * - static IR drop
     - 0.92%
     - 0.92%
   * - egress words a clk_d4 cycle, eof latency
     - 0.9615, 13.25 cycles
     - 0.9615, 13.25 cycles
