Signing run at 859a57b: the fanout cap held, one long net missed the slew limit
===============================================================================

Run ``sign_859a57b`` is ``make signoff SIGNOFF_RECORD=--record`` at commit 859a57b, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 03:23. It is the third run of the release 1.2
flow and the first with the fanout cap of 32 loads at placement and at the global route (``runs/fanout_cap.rst``).
Nothing was pulled into the clone while it ran.

Result: signoff's slack check passes in every mode and corner, and so do routing, DRC, LVS, IR, equivalence and every
project check. The scan enable's nets, which failed the slew limit in ``sign_718bda0``, pass: the worst routed load
slew of any net of 22 loads or more is 265.2 ps at SS. The run fails on ``electrical`` on one pin: the input of a hold
cell on the net from ``scan_in[11]``'s input buffer reads 333.8 ps at SS against the 320 ps limit (278.0 ps at FF,
296.0 at TT). ``rebuilt`` fails as in every run with a new layout. The cause and the fix are below.

Stage by stage
--------------

From the stage logs' times.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis, floorplan, power grid
     - 03:27
     - 103,030 cells; core 164.86 x 247.32 um (see Outline below)
   * - global placement, placement
     - 03:33
     - floorplan rules 15 of 15; fanout cap: 525 fanout violations, 1,396 buffers in 557 nets (as in the trial)
   * - clock tree
     - 03:38
     - setup repair on 74 endpoints: 5 buffers, 5 cells resized, then legalized
   * - global route and setup repair
     - 04:11
     - no overflow; repair_design: 463 slew, 57 fanout and 5 capacitance violations, 1,234 buffers in 378 nets;
       setup at SS +129 / +4 / +144 ps (clk_1g, clk_d2, clk_d4)
   * - hold sessions
     - 04:17
     - shift 4,979 cells (433.5 um2) and 127 larger masters; FF and SS sessions 0 cells (worst +30 ps at SS)
   * - balance
     - 04:19
     - clk_1g latest 344.6 ps at SS on the global routes
   * - detailed route
     - 05:21
     - 0 faults, routing 34.4 minutes, peak 20.0 GB; setup at SS +149 / +41 / +103 ps
   * - skew stage
     - 05:27
     - FF 64.1 ps over the three clocks
   * - ECO
     - 05:32
     - FF list 31 endpoints under 4 ps, 68 candidates; SS 0 swaps, FF 35 swaps, shift none; no endpoint under 0
   * - fill, views
     - 05:42
     - views at SS and FF
   * - signoff
     - 06:31
     - SIGNOFF FAIL on electrical and rebuilt, 27 passed
   * - the project's checks
     - 06:46
     - every one passes

The flow to the views took 2 hours 19 minutes.

Signoff's verdict
-----------------

.. code-block:: text

   SIGNOFF FAIL mcp (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  slack        36 of 36 items passed, 670 s
   FAIL  electrical   11 of 13 items passed, 667 s
           fail slew/func/SS: 1 pins over; worst hold_delay_shift_3958/A 0.3338 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold_delay_shift_3958/A 0.3338 ns (at most 0.32)

The project's checks: four-state (RTL and netlist), scan shift, clock tree (skew 76.8 ps at SS and 64.1 ps at FF on
signoff's parasitics, clk_1g latest 337.1 ps), clock pairs (every pair met; worst shift-mode hold +4 ps at FF), cell
mix (SLVT 2,875 of 109,531 cells, 2.62%), clock drift, both view checks and the failing cases pass. The run wrote
its figures to the clone's ``runs/signoff.csv``; they are not taken into the repository, since the run failed.

Figures against ``sign_718bda0`` (signoff's report):

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_718bda0``
     - ``sign_859a57b``
   * - placed cells, cell area, utilization
     - 107,291, 15,374 um2, 55.6%
     - 109,531, 15,511 um2, 55.9%
   * - setup, functional, SS / TT / FF
     - +43.3 / +258.7 / +311.7 ps
     - +40.5 / +200.5 / +251.2 ps
   * - hold, both modes, SS / TT / FF
     - +12.5 / +7.5 / +3.6 ps
     - +14.9 / +9.0 / +4.1 ps
   * - power at TT: total, macros, clock, sequential, combinational, leakage
     - 65.7, 51.0, 5.46, 5.28, 3.98, 1.92 mW
     - 65.7, 51.0, 5.47, 5.28, 3.99, 1.92 mW
   * - static IR drop, wire
     - 0.93%, 811,121 um
     - 0.93%, 827,340 um
   * - worst slew (signoff), pins over 320 ps
     - 343.8 ps at FF, 49 pins at FF and 5 at SS
     - 333.8 ps at SS, 1 pin

Hold cells in the final database by clock pair (``scripts/hold_cells_by_pair.tcl``, the launch and capture clocks of
each endpoint's worst functional hold path at FF): all 4,979 from the shift session, 433.5 um2 (1,162 HB1, 414 HB2,
773 HB3 and 2,619 HB4 in LVT, and 11 HB1 that the ECO swapped to RVT).

.. code-block:: text

   launch     capture       cells        um2
   clk_1g     clk_1g          600       45.5
   clk_1g     clk_d2           18        1.1
   clk_1g     clk_d4           69        5.5
   clk_d2     clk_1g           37        2.3
   clk_d2     clk_d2          138        8.5
   clk_d2     clk_d4          103        6.6
   clk_d4     clk_d4          615       38.1
   port       clk_1g         2899      279.6
   port       clk_d2            1        0.1
   port       clk_d4          499       46.4
   by pair                   4979      433.5

The fanout cap cost 2,240 placed cells (mostly the 1,396 placement buffers and the global route's 1,234) and 137 um2.

The one slew miss
-----------------

``scan_in[11]`` enters at the south edge, where its input buffer ``input12346`` (BUFx2) drives the 167 um net
``net12345`` to the first flop of chain 11, ``u_queue_manager.egress_eof_reg``, near the middle of the block. Read
with ``openroad`` on the stage databases and their saved global routes (``6_grt_setup.segments``,
``6_grt.segments``), and on the final database with signoff's SPEF:

.. list-table::
   :header-rows: 1

   * - database
     - route of ``net12345``
     - load slew at SS
   * - ``6_grt_setup`` (before the hold sessions)
     - M6 57 um east, M7 110 um north
     - 195.8 ps at the flop's SI
   * - ``6_grt`` (after the shift session put an HB4 and an HB1 at the flop)
     - M3 110 um north, M2 57 um east
     - 308.4 ps at the hold cell's A
   * - final, signoff's SPEF
     - as routed
     - 333.8 ps at SS, 278.0 at FF

The global router routes again every net that a hold cell splits, and it brought this one down from M6 and M7 to
M3 and M2, whose resistance a micron is three to four times that of M6 (the kit's RC table: 46, 36 and 12 ohm a
micron on M2, M3 and M6). The hold sessions did not repair slew after their cells, and the global-route stage's
repair, which ran before them with 20% margin, had read the net at 196 ps. The flow's own route-stage timing report
(``6_route_timing.rpt``, from ``report_check_types -max_slew``) listed the pin at 333.81 ps; no stage acted on it.

Of all nets, only this one came out of the route above 300 ps at SS (the next, 277.6 ps, is a 2-load net to a frame
RAM's data pin). Of the other nets whose pins span 120 um or more in the final database, none came out above 233 ps.

A repair of slew in the hold sessions after their cells was tried first, on this run's databases: ``repair_design``
stopped on ``[ERROR EST-0104] inconsistent parasitics state`` in every session that had added cells with the flow's
own cell insertion (the odb calls of ``insert_delay_chain``), and ran in a fresh session on the saved database. A
repair there, after the hold cells, would have sped up long nets that hold had just been repaired on, so the fix
goes before the hold sessions instead.

Fix (f79a9f5): the placement and global-route repairs hold every net to 120 um from its driver
(``-max_wire_length``). The repair's own length for the slew limit at SS on the kit's mean signal RC
(``rsz::find_max_wire_length``) is 151 um; M2 has 1.52 times the mean RC product, and slew grows with the square of
the length, so 151 / sqrt(1.52) = 122 um keeps the limit on any signal layer. A net that the hold sessions route again
on lower layers then stays within the limit, and hold is repaired on the buffered nets.

Outline
-------

The release 1.2 flow sized the core from its own synthesized area at 53%, which gave 164.86 x 247.32 um once the
constant registers and tie cells were out (``sign_4f47d60`` on), against release 1.1's 166.32 x 249.48 um. The job
keeps the outline, the macro and pin placement and the clock distribution of release 1.1, so f79a9f5 fixes the core
at release 1.1's size. The same core starts at 52.2% with release 1.2's netlist (cells 14,523.5 um2 and macros 7,115
um2), within the floorplan rule's one point of 53%. This run and the two before it have the smaller outline (die
167.022 x 249.48 um, 41,669 um2, in the views).
