Signing run at b338a54: skew met, DRC clean, signed off at release
==================================================================

Run ``sign_b338a54`` is ``make signoff SIGNOFF_RECORD=--record`` at commit b338a54 (the trunk rule at the layers' own
width with twice their spacing, commit 18881b3, and the records after it), in a fresh clone with an empty build
folder, at 12 threads, started at 06:04:00 and ended at 09:53:45 (3 hours 50 minutes). Nothing was pulled into the
clone or copied into its build folder while it ran. The clone has no lock folder beside it, so signoff's lock check
had nothing to compare (N/A); ``signoff lock`` in the working checkout passes.

Result of the run: **SIGNOFF FAIL** on ``rebuilt`` alone, with 27 checks passed, and every project check passed. The
rebuilt check compares the views that the run builds with ``handoff/``, which still held those of ``clean_d44783c``,
so it fails on any run whose layout changed. ``make handoff`` was run after the run ended (commit cfdb900), the
figures that the run recorded were committed (40060c4), and ``signoff run signoff/mcp.toml --release`` on the run's
database then gave the verdict in the section Release run below.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 06:08
     - 104,577 cells
   * - global placement, placement
     - 06:37
     - global placement 27 minutes; floorplan rules 15 of 15 on the placed database
   * - clock tree
     - 06:43
     - 5,316 hold cells; latest sinks 339.9 / 346.4 / 362.3 ps (estimate), the same as ``sign_a4f307b``
   * - global route
     - 07:16
     - no overflow, 206 hold cells, setup +123 / +8 / +133 ps
   * - balance
     - 07:18
     - 120.2 to 80.3 ps at SS, clk_1g latest 342.0 ps, clk_d4 latest 366.0 ps, 71 clock cells slowed
   * - detailed route
     - 08:18
     - 0 faults after 7 iterations (pin access 16 minutes, routing 39 minutes), peak 20.1 GB; setup +137 / +62 / +182 ps
   * - skew stage (four sessions)
     - 08:24
     - SS 84.6 to 76.8 ps (11 cells); FF 61.0 ps, the FF trim and the last SS trim moved nothing
   * - ECO, functional and shift
     - 08:24
     - 18 cells to RVT in the functional session (12 endpoints under 4 ps), 1 in shift
   * - fill, views
     - 08:37
     - views at SS and FF, each from its own session
   * - signoff
     - 09:36
     - SIGNOFF FAIL (rebuilt); timing audit of the functional mode at SS 41 minutes (08:53 to 09:34), of the shift
       mode 35 minutes, inside the time-out at ``patience = 3``
   * - own checks and failing cases
     - 09:54
     - every own check passed and every failing case failed; summary FAIL on the signoff step alone

The placement and clock tree repeat ``sign_a4f307b`` exactly (the same tree figures and hold cells), since nothing
before the global route reads the rule's width. From the global route on, the runs differ.

Signoff's figures
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  rebuilt      0 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 828 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  exceptions   3 of 3 items passed, 3264 s
   PASS  constrained  19 of 19 items passed, 3265 s
   PASS  clocks       16 of 16 items passed, 3265 s
   PASS  sdc          21 of 21 items passed, 3266 s
   PASS  routing      6 of 6 items passed, 3390 s

Setup +61.5 ps (func, SS); hold +9.1 / +6.8 / +4.6 ps at SS / TT / FF in the functional mode, and +1.3 ps in shift
mode at FF (``otu_tap_data[256]`` into the tap selection, a port path); IR drop 0.88% on VDD and 0.92% on VSS (6.4
mV); power 65.9 mW at TT; wire 861,002 um, of which M6 29,518 and M7 48,771 um; 110,559 placed cells, utilization
55.6%; 0 router faults. The DRC deck ran on 89 of the die's 442 windows, as signoff draws them, with no marker outside
the rules that stock blocks break too.

The project's own checks
------------------------

``build/signoff/summary.txt`` of the run:

.. code-block:: text

   flow                 PASS       0
   signoff              FAIL       1     SIGNOFF FAIL mcp (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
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

``scripts/check_clock_tree.py`` with signoff's parasitics:

.. code-block:: text

   SS  clk_1g 275.0 to 337.9   clk_d2 270.8 to 341.3   clk_d4 270.3 to 347.2   skew 76.8 ps (limit 80 ps)
   FF  clk_1g 180.1 to 221.3   clk_d2 168.1 to 224.1   clk_d4 174.4 to 229.1   skew 61.0 ps (limit 80 ps)

The flow's skew stage read the same 76.8 ps at SS and 61.0 ps at FF on the route's SPEF. clk_1g's latest sink stands
12.1 ps under its 350 ps limit (2.4 ps in ``sign_a4f307b``). ``scripts/check_clock_pairs.py``: PASS, worst hold +5 ps
at FF. Cell mix 2.67% SLVT. Abstract rules and the Liberty comparison pass.

The trunk rule held on the route
--------------------------------

``scripts/clock_layers.tcl`` on the routed database (um):

.. code-block:: text

   trunk    M2    84.0   M3   308.1   M4   172.1   M5   171.6   M6  4722.1   M7  6949.0
   gate     M2   297.5   M3   495.1   M4   322.8   M5   749.9   M6  2019.5   M7  4432.6
   leaf     M2  8820.0   M3 14291.5   M4  4989.1   M5  3162.7   M6   230.6   M7    67.5

94% of the trunk wire is on M6 and M7, against 85% in ``sign_a4f307b`` (1,300 um on M4 and M5 there, 344 um here).
By net, no trunk net has more than 10 um on M4 and M5 (29 of 326 in ``sign_a4f307b``, among them the two legs that
the router moved to M5, ``tap_drift.rst``); ``clock_trunk_a_11_leg_out`` now runs 62.6 um on M7 where it ran 61.1 um
on M5. Every trunk wire carries the rule except 36.1 um of pin access on M2. The per-net lengths come from a scratch
script that walks each trunk net's wire, which is not in the repository.

Drift from the balance to the route
-----------------------------------

.. code-block:: text

   DRIFT 6_balance -> 6_skew_before: largest -29.2 ps at clock_trunk_a_0100_out, 64 of 64 taps over 8 ps

Every tap ended earlier on the route than on the global-route estimate, by 10.2 to 29.2 ps (mean 19.5 ps; clk_d4's
trunk -10.2 to -29.2, clk_d2's -21.0 to -26.7, clk_1g's -17.8 to -26.8). At the layers' own width the estimate's
resistance on M6 and M7 now equals the extraction, but its capacitance is still the layer table's, about 40% over
what the extraction gives for wires at twice the spacing (``tap_drift.rst``), so the estimate runs slow on every
trunk. The balance reached only 80.3 ps on that estimate against its 68 ps aim, with clk_d4's latest sink at 366.0 ps
against its 360 ps cap; both figures are the estimate's, and the route read 84.6 ps before the skew stage and 76.8 ps
after it. The drift is far over the 8 ps aim at every tap, and it is now one-sided, so a lower-capacitance estimate
for the rule's wires would centre it; that is not built.

Hold cells by clock pair
------------------------

``scripts/hold_cells_by_pair.tcl`` on this run's global-route database, FF alone: 5,522 hold cells in all (5,316 from
the clock-tree stage and 206 from the global route), against 5,395 in ``sign_a4f307b``.

.. code-block:: text

   launch     capture       cells
   clk_1g     clk_1g          632
   clk_1g     clk_d2          179
   clk_1g     clk_d4          144
   clk_d2     clk_1g           71
   clk_d2     clk_d2          321
   clk_d2     clk_d4          258
   clk_d4     clk_1g            1
   clk_d4     clk_d2          170
   clk_d4     clk_d4          650
   port       clk_1g         2603
   port       clk_d2            2
   port       clk_d4          491

3,096 of them stand on port paths, whose budgets count from the mean clock arrival at the port registers and which the
flow holds 30 ps above the margin; the rest did not drop, for the reasons in ``two_corner.rst`` (the clock-tree
estimate takes every clock wire on M5, and the two-corner session reads the divided clocks with SS's latency at FF).

Release run
-----------

After the run, ``make handoff`` on its views (commit cfdb900) and its recorded figures (40060c4), then from the
working checkout at 40060c4, on the run's build folder as it was left. ``make picture-final`` on that folder, run
while the release run ran, added its own report and log there, which no check reads.

.. code-block:: text

   signoff run signoff/mcp.toml --release -j 12 -D build=/var/cache/rel12/mcp/build/mcp --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  exceptions   3 of 3 items passed, 3353 s
   PASS  sdc          21 of 21 items passed, 3356 s
   PASS  routing      6 of 6 items passed, 3589 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, faults

It ran from 09:58:57 to 10:59:09; the timing audit of the functional mode at SS took 45 minutes (10:10 to 10:55).
The block is signed off at release 1.1.

Not checked
-----------

* The DRC deck ran on the 89 of 442 windows that signoff draws; the rest of the die was not run through the deck.
* The drift of every tap is over the 8 ps aim (10 to 29 ps early); a lower estimate of the rule's capacitance for the
  balance was not built or tried.
* The fallback of the plan was not built, since the skew was met without it.
* ``make test`` through ``.ci/run`` was run once after the release commit (0c9f6d9, fresh clone, empty HOME): it passed
  in 39.7 minutes.
