Signing run at a4f307b: skew met, DRC missed on the trunk rule's width
=====================================================================

Run ``sign_a4f307b`` is ``make signoff SIGNOFF_RECORD=--record`` at commit a4f307b (the twin forks and the FF pass of
the skew stage, ``clock_forks_ff.rst``, and the pending row removed), in a fresh clone with an empty build folder, at
12 threads, started at 00:24:40. Nothing was pulled into the clone during the run. One thing was written into its
build folder while its own checks ran (05:11): ``make picture-final`` from the working checkout, with ``BUILD`` on the
clone's build folder, added ``reports/picture_final.txt`` and ``logs/picture_final.log`` there; no step of the run
reads either. The clone has no ``../shared``, so signoff's lock check had nothing to compare (N/A); ``signoff lock``
in the working checkout passes.

Result: **SIGNOFF FAIL**, 26 checks passed; failed ``drc`` and ``rebuilt``; not applicable lock, frozen, antenna,
levels, faults and record (this run wrote the record's figures). The block is not signed off.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 00:29
     - 104,577 cells
   * - global placement, placement
     - 01:03
     - 32 minutes; floorplan rules 15 of 15 on the placed database
   * - clock tree
     - 01:11
     - 5,316 hold cells; clk_1g latest 339.9 ps, clk_d4 362.3 ps (estimate); 25 twin legs of clk_d4 on 7 twin forks
   * - global route
     - 01:49
     - no overflow, 79 hold cells, setup +131 / +18 / +153 ps
   * - balance
     - 01:51
     - 107.2 to 67.9 ps at SS, clk_1g latest 340.9 ps, 124 clock cells moved
   * - detailed route
     - 03:37
     - 0 faults after 50 iterations; routing 77 minutes, peak 21.3 GB; setup +163 / +62 / +167 ps
   * - skew stage (four sessions)
     - 03:43
     - SS 85.5 to 76.4 ps (12 cells); FF 62.5 ps, FF trim moved nothing; SS again moved nothing
   * - ECO, functional and shift
     - 03:46
     - 31 cells to RVT in the functional session (25 endpoints under 4 ps), none in shift
   * - fill, views
     - 04:01
     - views at SS and FF, each from its own session
   * - signoff
     - 05:00
     - SIGNOFF FAIL (drc, rebuilt); timing audit of the functional mode at SS 42 minutes (04:15 to 04:57), inside
       its time-out at ``patience = 3``
   * - own checks and failing cases
     - 05:16
     - every own check passed and every failing case failed; summary FAIL on the signoff step alone

The clock-tree stage and the global route gave the same figures as the scratch run ``forks_scratch`` on d44783c's
placement (5,316 and 79 hold cells, the same setup and the same balance), so the split placement of this commit
placed the netlist as d44783c did.

Signoff's figures
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 26 passed; failed: drc, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  drc          3 of 5 items passed, 993 s
           fail rule/M6.W.3: 280 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (69.17, 39.12) in mcp, (79.02, 47.06) in mcp, (78.94, 47.06) in mcp and 277 more; stock blocks have none
           fail rule/M7.W.3: 21 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (50.45, 192.37) in mcp, (50.45, 192.11) in mcp, (47.18, 127.34) in mcp and 18 more; stock blocks have none
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   FAIL  rebuilt      0 of 3 items passed, 1 s
           fail handoff/mcp.lef: differs from build/mcp/views/mcp.lef
   PASS  slack        36 of 36 items passed, 833 s
   PASS  exceptions   3 of 3 items passed, 3328 s
   PASS  clocks       16 of 16 items passed, 3328 s
   PASS  constrained  19 of 19 items passed, 3328 s
   PASS  sdc          21 of 21 items passed, 3330 s
   PASS  routing      6 of 6 items passed, 3450 s

Setup +62.1 ps (func, SS), hold +12.8 / +8.1 / +4.2 ps at SS / TT / FF, the same worst figures in shift mode; IR drop
0.92% (6.4 mV); power 65.9 mW at TT (51.0 mW in the SRAMs); wire 859,356 um, of which M6 29,040 and M7 49,030 um;
110,420 placed cells, utilization 55.6%; 0 router faults.

``rebuilt`` fails because ``handoff/`` still holds the views of ``clean_d44783c``; ``make handoff`` after a passing run
refreshes them. It was not run after this one, since its layout fails DRC.

Cause of the DRC miss
---------------------

The markers lie on the trunk nets, whose rule ``clock_trunk`` had twice the width and spacing on M6 and M7 (commit
1cace33). Twice the minimum width is not a legal width there: the deck's M6.W.3 and M7.W.3 flag a wire end whose width
is an even multiple of 32 nm, and the technology LEF's width table for both layers allows 0.032, 0.16, 0.288, 0.416
and 0.544 um only. The router routed the rule without a fault, and none of the scratch runs since 1cace33 had gone
through signoff's DRC, so this run is the first to show it.

What the width bought: the routed database of this run, with the rule's width set to 0.032 um and again to 0.16 um on
M6 and M7 and extracted again with the route stage's rules (one-corner SS session, ``report_clock_insertion``):

.. list-table::
   :header-rows: 1

   * - width on M6 and M7
     - clk_1g earliest to latest
     - all sinks
     - skew
   * - 0.064 um (as routed)
     - 277.1 to 347.6
     - 277.1 to 353.5
     - 76.4
   * - 0.032 um (the layers' width)
     - 276.5 to 347.7
     - 276.5 to 353.6
     - 77.1
   * - 0.16 um (next legal width)
     - \-
     - 277.1 to 354.8
     - 77.6

The width moves the skew by under 1 ps. The trunk legs are short buffered segments, and their delay is the buffers'.
Fix (next commit): the rule keeps twice the spacing at the layers' own width. This has not been routed or checked by
signoff yet; the figures above are the same route's wires at another width, not a new route.

The project's own checks
------------------------

The run took 4 hours 51 minutes (00:24:40 to 05:16:09). ``build/signoff/summary.txt``:

.. code-block:: text

   flow                 PASS       0
   signoff              FAIL       1     SIGNOFF FAIL mcp (not signed off): 26 passed; failed: drc, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   four_state           PASS       0     FOUR-STATE PASS
   four_state_netlist   PASS       0     FOUR-STATE PASS
   scan_shift           PASS       0     SCAN SHIFT PASS
   clock_tree           PASS       0     CLOCK TREE PASS
   clock_pairs          PASS       0     CLOCK PAIRS PASS
   clock_drift          PASS       0
   cell_mix             PASS       0     CELL MIX PASS
   views_abstract       PASS       0     VIEWS ABSTRACT PASS
   views_liberty        PASS       0     VIEWS LIBERTY PASS
   failing_cases        PASS       0
   SIGN-OFF SUMMARY FAIL, not passed: signoff

``clock_drift`` prints CLOCK DRIFT OVER AIM and exits 0, since 8 ps is an aim and not a limit.

``scripts/check_clock_tree.py`` with signoff's parasitics: **76.3 ps at SS** (latest 353.5 ps, clk_1g 347.6 ps) and
**62.5 ps at FF**, CLOCK TREE PASS. The flow's skew stage read 76.4 ps at SS and 62.5 ps at FF on the route's SPEF.
``scripts/check_clock_pairs.py``: PASS, worst hold +4 ps at FF (clk_1g to clk_1g, clk_d4 to clk_d4, shift).
``scripts/clock_drift.py``: drift from the balance to the route up to +15.5 ps (``clock_trunk_a_1110_out``), 7 of 64
taps over the 8 ps aim. Cell mix 2.81% SLVT. Abstract rules 7 of 7.

Hold cells by clock pair
------------------------

``scripts/hold_cells_by_pair.tcl`` on this run's global-route database, FF alone (the earlier columns are in
``two_corner.rst``): 5,395 in all, port to clk_1g 2,549, port to clk_d4 492, port to clk_d2 3, clk_1g to clk_1g 595,
clk_d4 to clk_d4 638, clk_d2 to clk_d2 304, clk_d2 to clk_d4 255, clk_1g to clk_d2 194, clk_d4 to clk_d2 165, clk_1g to
clk_d4 144, clk_d2 to clk_1g 56. 3,044 of them stand on port paths; the rest did not drop, for the reasons in that
record.

The clock-tree stage of commit 18881b3 (the corrected rule) was run once on this run's placed database, 12 threads,
scratch build folder: it ended without error, with 326 nets on ``clock_trunk`` at 32 nm width and 64 nm spacing on M6
and M7, and the same tree figures as this run (5,316 hold cells, latest sinks 339.9 / 346.4 / 362.3 ps), since its
estimate does not read the rule's width.

Not checked
-----------

The fixed rule has not been through global or detailed routing. DRC ran, as signoff draws them, on 89 of 442 windows; the count of markers over
the whole die is not known.
