Levelled taps, trunk rule and balance on the global route
========================================================

The second revision of the clock distribution was built into the clock-tree stage and tried on the placed database of
d44783c (the placement of ``clean_4225436``'s route figures, ``place_repeat.rst``). The skew over the three clocks had
ended at 94.1 ps at SS on the route of ``clean_d44783c``, with the counter bank's clk_d4 taps latest.

What changed
------------

* A tap with more than four drivers gets parallel tap buffers, each on a leg buffer of its own beside the depth-2 leg
  buffer, fed from the depth-1 leg. Every path keeps ten cells from the pin to the sink.
* A tap driver takes at most five gates (ten before) and a tap buffer at most four drivers (six before).
* The spine, legs, tap nets and tap-driver nets carry the rule ``clock_trunk`` (twice the width and spacing on M6
  and M7). Global routing gives its clock layer range, now M6 to M7, to every clock net that drives no register, so
  the gate outputs take M6 and M7 as well, and the leaf nets keep the signal layers.
* The flavour balance runs on the global routes' parasitics in a one-corner SS session of its own
  (``flow/mcp/balance.tcl``, target 68 ps, caps 342 ps on clk_1g and 360 ps on the divided clocks), and again on the
  routed database as a trim (``flow/mcp/skew.tcl``). Both balance clk_1g first and raise the divided clocks no
  further than clk_1g's earliest sink.

Choosing the tap settings
-------------------------

Each setting was built on the placed database and read twice at SS: by the clock-tree stage's estimate (every clock
wire on M5, two-corner session, late figures only) and after a global route alone in a one-corner session
(``estimate_parasitics -global_routing``, no repair). Latest sink in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - estimate, clk_1g
     - estimate, all
     - global route, clk_1g
     - global route, all
   * - today's tree (10 gates, 6 drivers, twins on the fork), clock layers M4 to M7, no rule
     - 343.3
     - 361.8
     - 351.1
     - 373.0
   * - 5 gates, 4 drivers, twins on the fork, trunk rule
     - 338.5
     - 371.1
     - 316.3
     - 352.8
   * - 5 gates, 4 drivers, twins on own legs, trunk rule (built)
     - 340.9
     - 387.8
     - 316.0
     - 342.0
   * - the same with leg buffers upsized on forks of more than two inputs
     - 342.5
     - 391.6
     - 319.3
     - 352.1
   * - the built tree with BUFx24 on the three depth-1 legs of more than six inputs
     - \-
     - 391.6
     - 313.4
     - 354.9

The estimate takes every clock wire on M5 at one width, so it overstates the twin legs, whose inputs sit at the far end
of the depth-1 leg: with M6 resistance the built tree read 322.4 ps on clk_1g and 362.8 ps in all. The global route
decided the choice. Its skew before any balance was 110.4 ps with today's tree and 101.8 ps with the built one.

Run levels_scratch
------------------

The flow of the working tree (clock tree, global route, balance, detailed route, skew trim and ECO) on the same placed
database, at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage (SS with OCV, ps)
     - clk_1g
     - clk_d2
     - clk_d4
     - all, skew
   * - clock tree (estimate)
     - 264.4 to 340.9
     - \- to 343.5
     - \- to 387.8
     - \-
   * - global route, before the balance
     - 242.3 to 308.6
     - 235.1 to 315.1
     - 245.4 to 346.0
     - 235.1 to 346.0, 111.0
   * - global route, after the balance
     - 278.3 to 341.9
     - 278.1 to 344.7
     - 278.1 to 345.9
     - 278.1 to 345.9, 67.9
   * - route, before the trim
     - 270.6 to 339.7
     - 269.0 to 340.8
     - 271.5 to 359.3
     - 269.0 to 359.3, 90.3
   * - route, after the trim
     - 282.4 to 347.8
     - 285.3 to 358.8
     - 282.8 to 359.1
     - 282.4 to 359.1, 76.7

The clock-tree stage's two-corner session reads the divided clocks' early arrivals with FF's source latency, so its
earliest divided figures are left out. The balance slowed 13 of 486 clk_1g cells and 160 of 2,349 divided-clock cells
(122 BUFx12f and 47 ICGx4 to RVT or LVT, 4 leaf buffers). Hold cells: 5,449 after the clock tree and 49 more on the
global routes (5,148 and 183 with today's tree on this placement); global routing needed 18 extra iterations and ended
without overflow, setup +138 / +13 / +96 ps.

Clock wire by layer on the global routes (guides, um; the lower layers of a trunk net are its via stacks):

.. code-block:: text

   trunk    M1 to M5       819.1 each
   trunk    M6            6686.7
   trunk    M7            7477.3
   gate     M6            4946.5     M7   5864.2
   leaf     M2           23332.4     M3  21710.2     M4 6549.3     M5 3670.2

The stage table of the latest clk_d4 sink on the global routes, before the balance (``scripts/clock_stages.tcl``):

.. code-block:: text

  cell                              master                 in ps   out ps  stage ps  fanout
  u_clock_root.u_root_mux.u_cell    AO22x2_ASAP7_75t_SL      1.2     46.3     46.3       6
  u_clock_root.u_gate_d4.u_cell     ICGx4_ASAP7_75t_SL      48.8     85.2     38.9       1
  clock_trunk_a_spine1              BUFx12f_ASAP7_75t_SL    90.2    113.8     28.6       2
  clock_trunk_a_0_leg               BUFx12f_ASAP7_75t_SL   119.1    140.1     26.2       2
  clock_trunk_a_00_leg              BUFx12f_ASAP7_75t_SL   143.9    168.3     28.2      13
  clock_trunk_a_000_leg             BUFx12f_ASAP7_75t_SL   186.2    214.6     46.3       2
  clock_trunk_a_0001                BUFx12f_ASAP7_75t_SL   223.2    246.1     31.5       2
  clock_trunk_a_0001_out_drive0     BUFx12f_ASAP7_75t_SL   249.0    272.0     25.9       4
  (gate) ..._u_cell_t0001_gate1     ICGx4_ASAP7_75t_SL     274.8    304.7     32.7       3
  (leaf) ..._t0001_gate1_leaf1      BUFx8_ASAP7_75t_SL     307.1    341.2     36.5      12
  u_mgmt_port.u_config.slot_tag[3][0]_reg/CLK                       346.0      4.9

The depth-1 leg of clk_d4's south-west quadrant carries 13 inputs (two depth-2 legs and eleven twin legs), and the
stage behind it takes 46.3 ps against 28 to 33 ps behind a fork of two or four. That quadrant alone holds the latest
sink, 19 ps after the other three, so the twins on own legs move the fork's load up one level instead of removing it.
A stronger buffer on that leg did not help at global route (354.9 ps, table above): its larger input loads the
centre leg. Spreading the twin legs over more depth-1 buffers, each with a fork no heavier than a light one, is the
next change to try.

The route
---------

The router ended at 0 faults after 57 iterations (about 58 minutes at 12 threads, peak 21.0 GB); the last 6 faults
took 20 iterations. From the balanced global routes to the route the sinks moved by tap as
``scripts/clock_drift.py`` gives it:

.. code-block:: text

   DRIFT 6_balance -> 6_skew_before: largest +19.8 ps at clock_trunk_a_0010_twin5_out, 23 of 64 taps over 8 ps
       +19.8  clock_trunk_a_0010_twin5_out
       +15.9  clock_trunk_a_0010_twin2_out
       +15.8  clock_trunk_a_1110_out
       +14.0  clock_trunk_a_0011_twin1_out
       +13.5  clock_trunk_a_1111_out

The aim of at most 8 ps on any tap is missed: the latest sink moved from 345.9 to 359.3 ps, again on clk_d4's taps,
while the earliest came 9 ps earlier. The trim took the skew to 76.7 ps at SS. ``scripts/check_clock_tree.py`` on the
trimmed database with the route's parasitics reads 76.8 ps at SS, within 0.1 ps of the flow's figure, and
**81.5 ps at FF** (172.3 to 253.8 ps), over the limit: the balance and the trim judge SS alone, and the slower
flavours that they chose do not slow the early branches by as much at FF.

Clock wire of the route by layer (``scripts/clock_layers.tcl``, um). Every trunk wire but 38 um of pin access carries
the rule, and 87% of it lies on M6 and M7:

.. code-block:: text

   trunk    M2       97.1  (59.1 on the rule)   M3   473.7   M4   326.4   M5   722.1   M6  4346.8   M7  5674.9
   gate     M2      294.8   M3   501.4   M4   335.9   M5   742.2   M6  2022.1   M7  4435.5
   leaf     M2     8825.5   M3 14310.3   M4  4958.8   M5  3135.6   M6   220.5   M7    65.2

The route stage's own report, in its two-corner session, counted 10,531 sinks as unclocked and read setup at
+268 / +301 / +350 ps; the one-corner sessions after it read every sink clocked. The cause was not looked for, and no
stage decides on that report. The ECO's two-corner session read hold at -1 / -33 / -19 ps (1, 329 and 96 failing
endpoints) before its swaps, swapped 1,145 cells to RVT and ended at +4 / -22 / -14 ps (0, 130 and 61 failing), with
setup +144 / +25 / +172 ps; its shift session needed no swap (+5 ps). That session reads FF hold into the divided
clocks with SS's late source latency (``two_corner.rst``), so these misses are an upper bound. ``scripts/check_clock_pairs.py`` on the ECO's database, with the route's
parasitics and a session for each mode and corner, passes: the worst hold is +4 ps (func, FF, clk_d4 to clk_d4) and
+5 ps in shift mode, so the 191 misses were the misread.

The trim at FF
--------------

The FF miss comes from a clk_d2 branch (earliest FF sink ``g_engine[1].u_feed.entry_data[357]_reg/CLK``, 172.3 ps)
whose early arrival at SS is above the floor, so the SS trim leaves it alone. A trim with a target of 72 ps instead of
77 on the same route gave 71.9 ps at SS (clk_1g 287.3 to 348.4 ps) and 80.6 ps at FF, with that sink at 173.2 ps: a
tighter SS target does not reach it. The trim needs a reading at FF as well (a second one-corner session, or the
mode a corner of ``two_corner.rst``); that is not built.

Not checked
-----------

The views, signoff and the project's checks were not run on this database: it is a scratch route of one placement,
and its flow is that of commit 1cace33 before the ECO. The FF skew, the hold after the balance and the twin legs'
shared fork are open (design review, row 27).
