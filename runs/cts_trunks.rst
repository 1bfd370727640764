Clock distribution built by script
==================================

Run ``cts_trunks`` is the clock-tree stage alone (``make cts``, 4 threads) on the placed database of ``clean_1eba415``,
in a scratch clone, with the clock script of commit 139649a. It replaced the tree builder, the root strip and the
balance padding of ``clean_97a5b5f``, which had left the latest sinks 110 to 170 ps over the insertion window. The
structure and its budget are in the budgets document, section Clock tree.

How we got there
----------------

Each idea was first tried in a scratch session on the placed database (the distribution built, placement parasitics,
``report_clock_insertion``, no timing repair, two to four minutes each). Figures are the earliest early and latest late
arrival at SS with 5% OCV, every clock wire estimated on M5.

.. list-table::
   :header-rows: 1

   * - session
     - change
     - clk_1g
     - clk_d2
     - clk_d4
     - skew
   * - t1
     - 4 x 4 H-tree, gates copied onto each tap, gates tied high on free sinks, leaves of 20
     - 295-402
     - 272-376
     - 258-497
     - 239
   * - t1 with the builder
     - ``clock_tree_synthesis -clk_nets`` on the tap nets
     - 295-447
     - 270-413
     - 268-452
     - 184
   * - t3
     - a buffer a leg, a driver level under each tap (8 gates a driver), leaves of 16
     - 262-358
     - 245-346
     - 233-393
     - 160
   * - t4
     - tap buffer at the tap centre
     - 264-366
     - 246-354
     - 245-387
     - 142
   * - t9
     - trunk and tap drivers BUFx12f (were BUFx16f)
     - 252-354
     - 236-344
     - 234-375
     - 140
   * - t11
     - leaves of 12, at most three a gate
     - 252-346
     - 231-350
     - 234-361
     - 127

The builder on the tap nets added a root buffer and one or two levels (45 ps at the latest clk_1g sink), so it is not
run. Balancing by resizing early cells did not converge in 12 minutes, and delay cells on early branches (the old
balancing pass, on the t11 structure) loaded the tap nets: the latest sink moved from 361 to 406 ps over four rounds
with 1,314 delay cells, and that run was stopped in hold repair.

The stage
---------

.. code-block:: text

   clock        sinks    min ps    max ps   skew ps
   clk_1g        3366     252.0     346.4            (limit 350)
   clk_d2        2757     230.7     350.2            (limit 420)
   clk_d4        9991     234.2     361.1            (limit 420)
   all three                                 130.4   (limit 80)

.. list-table::
   :header-rows: 1

   * - figure (clock-tree stage, flow's estimate)
     - ``clean_97a5b5f``
     - ``cts_trunks``
   * - insertion clk_1g / clk_d2 / clk_d4 (ps)
     - 405-498 / 382-493 / 398-520
     - 252-346 / 231-350 / 234-361
   * - skew over the three clocks (ps)
     - 138.7
     - 130.4
   * - hold cells
     - 10,378
     - 6,862
   * - setup WNS 1g / d2 / d4 (ps)
     - +131 / +42 / +157
     - +144 / +40 / +160
   * - design area
     - 23,894 um2 (58%)
     - 23,206 um2 (56%)
   * - stage time
     - 15 min (12 threads)
     - 16 min (4 threads)

Insertion is inside its limits on every clock. The skew is not: the trunk holds its match (tap buffer inputs at 209
to 229 ps, within 6 to 13 ps inside one clock), and the spread lies under the taps. Gate clock pins arrive at 247 to
298 ps, of which 28 ps is the spread of the tap buffers' loads (1 to 18 drivers a tap) and the rest the drivers'
loads and wires; a gate's output to its latest sink adds 20 to 44 ps.

Two reading faults remain. The flow's session loads both corners, and in it the early arrival of the divided clocks at
SS passes the root ICGx4 in about 1.8 ps against 37.2 ps late, so its skew reads up to about 35 ps high where the
earliest sink is a divided one. ``scripts/check_clock_tree.py`` on this database read 164 ps of skew at SS, with
clock-gate pins counted and the platform's 51 ohm/um on every clock wire before routing; gate pins are no longer
counted (commit 139649a).

Next: equalize the loads under the taps (drivers a tap, tap buffer and driver sizes by load) and read the skew in a
session of one corner. Not checked in this run: global and detailed routing of the trunks, the FF corner in the flow's
report, clock slew at TT, and the signoff checks on the 529 copied or tied-high gates (equivalence, scan).

Second try: sizing under the taps (``cts_sizing``, not committed)
-----------------------------------------------------------------

A scratch clone then read the skew in sessions of one corner, and sized the cells under each tap by load: from the
tap buffers down to the leaves, each cell took the master that brought the latest sink below it closest to 343 ps
without passing it (weaker masters on early branches, down to small LVT buffers and gates; a stronger one only where
it lowered the latest sink under its parent), with the cell's nets estimated again after each swap (without that,
the timer read a swapped driver's sinks 16 ps early). The clock-tree stage alone on the same placed database:

.. list-table::
   :header-rows: 1

   * - figure (SS with OCV, clock wires on M5)
     - ``cts_trunks``
     - ``cts_sizing``
   * - skew, session of SS alone
     - 109.1 ps
     - 79.5 ps
   * - skew, session of FF alone
     - 69.8 ps
     - 52.1 ps
   * - skew, flow's two-corner report
     - 130.4 ps
     - 105.5 ps
   * - latest clk_1g sink, before and after timing repair
     - 346.4 ps
     - 349.7 and 357.2 ps
   * - hold cells; setup WNS 1g / d2 / d4
     - 6,862; +144 / +40 / +160
     - 7,194; +161 / -14 (1 endpoint) / +148
   * - stage time at 4 threads
     - 16 min
     - 40 min (22 for the sizing)

The one-corner reading showed the flow's fault: with both corners loaded, the divided clocks' delay through the root
gate is taken once, early from FF and late from SS (38.2 and 81.9 ps in both scenes, against 68.8 and 81.9 in a
session of SS alone), so the flow reads them about 30 ps early at SS and about 39 ps late at FF. The sizing met the
skew at the stage but not the insertion after repair: a weakened gate's load grew during repair (its slew from 56 to
63 ps) and the latest clk_1g sink went 7 ps over. It is left out of the flow until the clock cells are held in place
through repair and the slew limit under the taps is kept in the sizing.
