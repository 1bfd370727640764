Placement of the block at ENGINES = 2
=====================================

Run ``place_lead``: ``make place BUILD=build/lead FLOW_THREADS=6`` at commit fe9e20b, from synthesis of the RTL as
it stands there (104,680 cells, 20,600 um2 with the macros). Global placement took about 30 minutes on 6 threads and
the whole stage about 35. It is the first placement of the netlist whose clk_1g tree starts at a clock buffer, so every
clk_1g register is timed in the flow's own reports.

Results
-------

Setup at SS with 5% OCV and the requirements' uncertainties, ideal clocks, from ``reports/4_place_timing.rpt``::

    clk_1g     WNS     0.175 ns  TNS      0.000 ns  failing endpoints 0
    clk_d2     WNS     0.074 ns  TNS      0.000 ns  failing endpoints 0
    clk_d4     WNS     0.276 ns  TNS      0.000 ns  failing endpoints 0
    worst slack min 24.1
    Design area 22005 um^2 53% utilization.

The target before routing is a WNS no worse than 5% of each period (-50, -100 and -200 ps), so every clock meets it
with room. The worst clk_d2 path runs from the byte order's emit register (``u_byte_order.g_emit[1].u_emit.channel``)
through the row-ready logic to the deskew read pointers of both framers, about 30 cells deep, and the worst clk_1g
paths end at ``scan_out``. Routability-driven placement finished at a weighted congestion of 1.38.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (earlier netlist, clk_1g head a tied gate)
     - this run
   * - cells after synthesis
     - 111,308
     - 104,680
   * - core (um)
     - 167.78 x 251.64
     - 166.32 x 249.48
   * - WNS clk_1g / clk_d2 / clk_d4 (ps)
     - +178 / +103 / +286
     - +175 / +74 / +276
   * - worst hold (ps, ideal clocks)
     - +23.8
     - +24.1
   * - SLVT cells
     - 2
     - 2 of 102,026

Checks on this database
-----------------------

* ``signoff run signoff/mcp.toml --early build/lead/4_place.odb``: placement (taps), exceptions, constrained and sdc
  pass, 66,958 endpoints timed. It was run in a copy of the tree without the locked folder beside it, so lock was not
  compared there; the landing test compares it.
* ``scripts/check_floorplan.py``: all 15 rules met (utilization 0.528 at the start and 0.530 placed, 16 chains of 1006
  to 1007 flops, pin sides and order, macro orientation and facing, halos, layers); it rejects the faulty case.
* ``scripts/check_cell_mix.py``: utilization 53.03%, SLVT 2 of 102,026 cells.

Not run on it: the clock tree, routing and the whole sign-off run (see ``cts_first.rst``).
