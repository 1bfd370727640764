Area and outline
----------------

Standard cells and macros
~~~~~~~~~~~~~~~~~~~~~~~~~

We size the block for about 50,000 cells with ``ENGINES`` = 2. Taking a sixth of them as scan flops (SDFHx1, 0.365
um2) and the rest at an average of 0.07 um2, the standard cells need about 6,000 um2 (3,040 um2 of flops and 2,920 um2
of logic). This is an estimate, and the first synthesis fixes it.

The first synthesis gave far more: 104,680 cells and about 14,700 um2 of standard cells at ``ENGINES`` = 2 (run
``place_lead``). The flow sized the core from the synthesized area at 53%, which gave 166.32 um by 249.48 um in
release 1.1. Release 1.2 keeps that core (``core_size`` in the flow's settings): its netlist has 202 um2 fewer cells,
so the same core starts at 52.2%, within the floorplan rule's one point of 53%. The derivations below keep the planned
figures, and their positions scale with the core.

The 13 macros take 7,115 um2, from the kit's LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 16 14 14

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
     - total (um2)
   * - deskew
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.60
     - 280.9
     - 2,247.2
   * - frame buffer
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - 702.2
     - 1,404.5
   * - engine contexts
     - fakeram7_64x256
     - 2
     - 33.25 x 46.80
     - 1,556.1
     - 3,112.2
   * - descriptors and free list
     - fakeram7_256x32
     - 1
     - 8.36 x 42.00
     - 351.1
     - 351.1

Every macro has its signal and supply pins on one edge in M4 (the west edge in R0) and blocks M1 to M4 over its
whole area. M5 to M7 pass over it.

Core
~~~~

At 53% utilization with the macros included, the core is (6,000 + 7,115) / 0.53 = 24,745 um2. A 1.5:1 rectangle with
the long sides west and east gives 128.4 um by 192.7 um. We use a core of 128 um (west to east) by 192 um (south to
north), which snaps to 711 rows of 0.27 um and sites of 0.054 um and gives 53.4%. Outside the macros 17,460 um2 is
left for 6,000 um2 of cells (34%), and the halos take about 1,600 um2 of that. The figures follow the cell area and move
with the first synthesis.

Every macro gets a 2 um halo. On the pin edge it leaves room for the hold buffers that the macro inputs need, and
elsewhere it keeps cells out of the corners where no row fits.

West strip and deskew columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west strip (x 0 to 15 um) holds the tap input registers, the selection logic and the holding queues. It is cut
into eight slice bands of 24 um, band ``k`` (y 24k to 24k+24) for OTUCn slice ``k`` and FlexO instance ``k``. We
estimate 2,000 flops (1,376 tap inputs, 640 holding-queue bits) and 4,000 gates there, about 1,000 um2. The 13 um
left by the deskew halo give 2,500 um2, so the strip is 41% full.

The eight deskew macros stand in two columns, back to back, one pair for each two bands:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - pair
     - instances
     - y (um)
     - placement
   * - 0
     - 0, 1
     - 0 to 33.6
     - flush with the south edge
   * - 1
     - 2, 3
     - 52.8 to 86.4
     - inside bands 2 and 3
   * - 2
     - 4, 5
     - 105.6 to 139.2
     - inside bands 4 and 5
   * - 3
     - 6, 7
     - 158.4 to 192.0
     - flush with the north edge

* The west column (x 15.0 to 23.36, R0 or MX) faces west, so its write pins face the strip. It takes the even
  instance.
* The east column (x 23.36 to 31.72, MY or R180) stands against it and faces east, so its read pins face the aligned
  read registers, which start at x 33.7 after the halo. It takes the odd instance.
* The three gaps between pairs are 19.2 um, and 15.2 um after the halos. Each is a routing channel with 316 M4 tracks
  and 237 M6 tracks. A pair sends one macro's read side (73 signals) and the other's write side (73 signals, the bit
  mask tied high), so a channel shared by two pairs carries under 300 signals. M6 also crosses the columns over the
  macros (525 tracks a macro height), so the channels are not the limit. Soft blockages over the gaps keep logic out
  of them.

Centre and east
~~~~~~~~~~~~~~~

The byte-order network sits in the centre (about x 34 to 56). The two context memories stand in one column at x 58.0
to 91.3, one flush with the north edge (R0) and one flush with the south edge (MX), with their pin edges facing west
to the engines between them. A 20 um strip east of them holds the queue manager. The east edge carries the frame
buffer banks flush with its ends (x 111.28 to 128, y 0 to 42 and 150 to 192) and the descriptor memory below the north
bank (x 119.64 to 128, y 108 to 150), all facing west to the queue manager. The stretch of the east edge from y 44 to
106 is left free for the management pins and the port logic. The positions are estimates for a 128 by 192 um core.
The floorplan script finds every macro by query and places it from the core size.

Pins
----

Pins on the west and east edges use the horizontal layer M4 (0.048 um track pitch), and pins on the south edge the
vertical layer M5 (0.048 um). Each pin leaves at least one free track beside it. No pin uses M6 or M7, which carry the
supply straps.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - edge
     - ports
     - pins
     - layer, pitch and length
   * - west
     - ``otu_tap_*`` (1,024 data, 8 valid, 16 row, 24 slice, 8 marker)
     - 1,080
     - M4, with the FlexO pins of the same band
   * - west
     - ``flexo_tap_*`` (256 data, 8 valid, 8 marker, 24 frame)
     - 296
     - M4 at 0.096 um, 16.5 um of each 24 um band
   * - east
     - ``mgmt_in_*`` (66), ``mgmt_out_*`` (80)
     - 146
     - M4, spread over the 62 um free stretch (0.38 um apart)
   * - south
     - ``clk_1g``, ``scan_clk``, ``div_sync``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
     - M5 at 0.48 um, 18.2 um

A slice band takes the 135 pins of its OTUCn slice and the 37 pins of its FlexO instance, 172 pins on the 500 M4
tracks of 24 um. At every second track they need 16.5 um, so the pins of one slice never spill into the next band.
The south context memory covers the middle of the south edge, so the south pins go to the nearest free stretch,
between the deskew columns and that memory (x 33.7 to 56), with the clock pins in the middle of the group and the
clock root beside them. The farthest sink (the north-east corner) is then 275 um away by Manhattan distance, against 256
um from the middle of the edge, which the tree budget below covers. The block has 1,560 signal pins.

Clock tree
----------

The three trees start at the root mux beside the clock pins, each through one cell, and share the 50 ps
from the pin to the root. We aim at a nominal arrival of 285 to 330 ps at every sink, macro clock pins included, at SS.
With 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - check
     - with OCV
     - limit
     - margin
   * - latest clk_1g sink, 330 ps x 1.05
     - 346.5 ps
     - 350 ps
     - 3.5 ps
   * - latest divided sink (the gate adds 5 to 10 ps inside the window)
     - 346.5 ps
     - 420 ps
     - 73.5 ps
   * - skew, common 50 ps removed: 344.0 late against 273.25 early
     - 70.75 ps
     - 80 ps
     - 9.25 ps

Derated end to end, with no credit for the common path, the skew is 346.5 - 270.75 = 75.75 ps, still inside 80. The
insertion limit on clk_1g binds, so the latest nominal arrival must stay at or below 333 ps. The divided trees have
room but must stay inside the same window because the skew counts all three clocks together.

* The 21 macro clock pins (16 on the deskew macros, 2 frame buffer, 2 context, 1 descriptor, 25 fF each) are sinks of
  the tree from the first run, each behind its own buffer, and count in the skew.
* The divider counter flops are clocked at the root, about 250 ps ahead of the leaves, because they drive the enables of
  the two divider gates there. Balancing them with the leaves would add the same 250 ps ahead of the gates and push every
  divided sink far past 420 ps. They are left out of the skew group with that reason, and a lockup latch follows them
  in their scan chain. The crossing strobes come from their own copies of the phase on the clk_1g leaves, which are in the
  skew group.
* Insertion and skew are taken at the clock pins of registers and macros. A clock gate is a cell of the tree, and its
  enable is held by its clock-gating check, so its clock pin is not a sink. The project's clock script measures
  insertion and skew over every such sink, macros included, because signoff counts only the registers of one level.

Distribution
~~~~~~~~~~~~

The three clocks are distributed by trunks of one shape, written in the clock script and found by query, with a
short local structure under every tap. Every register and macro clock pin sits behind the same cell sequence:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - stage
     - cell
     - placement and load
   * - root mux
     - AO22x2 (SLVT)
     - beside the clk_1g pin; drives the three heads and the divider counter
   * - head
     - ICGx4 (clk_d2, clk_d4), BUFx6f (clk_1g)
     - in the row above the mux; drives the first spine segment
   * - spine
     - one BUFx12f
     - halfway from the root to the core centre (x 84, y 63)
   * - trunk legs
     - three BUFx12f
     - one at the start of every leg of the H-tree forks at depths 0, 1 and 2
   * - tap buffer
     - BUFx12f, with parallel twins where a tap has more than four drivers, each twin on a leg buffer of its own
       beside the depth-2 leg buffer; the twin legs hang on twin forks, buffers beside the depth-1 leg buffer on its
       input net, at most four twin legs each
     - at the centre of its tap (4 x 4 taps, 42 x 62 um each); the last fork has no buffer of its own
   * - tap driver
     - BUFx12f
     - at the centre of a compact group of at most 5 gates
   * - gate
     - ICGx4
     - one per branch: the design's gate, a copy of it on every further tap its sinks reach, or a gate with its
       enable tied high on a free branch; a gated group within 30 um stays whole on its nearest tap
   * - leaf buffer
     - BUFx8 (BUFx12f for a macro clock pin)
     - at most 12 sinks and at most 3 leaves a gate; a macro clock pin has a gate and a leaf of its own

Every leg of the H-tree starts at a buffer of its own, so a buffer drives one straight leg and a fork's loads are the
same whichever of its branches a clock uses. Each clock keeps only the branches that lead to taps with its sinks:
clk_1g uses 7 taps, clk_d2 9 and clk_d4 16. The three trees are the same tree, 2 um apart. Every tap is 283 um of
trunk away from the root, which is the distance to the farthest tap, so the trunk adds no skew of its own.

Stage budget
~~~~~~~~~~~~

The figures below are the latest path (clk_d4, the counter bank) at SS as the clock-tree stage estimates it, with
every clock wire taken on M5 (19.3 ohm/um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - nominal ps
     - late ps (x 1.05)
     - sum, late ps
   * - root mux
     - 43.6
     - 45.8
     - 45.8
   * - root gate, first spine segment
     - 35.4
     - 37.2
     - 83.0
   * - spine buffer, second segment
     - 32.9
     - 34.5
     - 117.5
   * - centre leg (42 um)
     - 32.1
     - 33.7
     - 151.2
   * - depth-1 leg (62 um)
     - 26.4
     - 27.7
     - 178.9
   * - depth-2 leg and last fork (21 + 31 um)
     - 33.6
     - 35.3
     - 214.2
   * - tap buffer
     - 39.4
     - 41.4
     - 255.6
   * - tap driver
     - 30.0
     - 31.5
     - 287.1
   * - gate
     - 33.8
     - 35.5
     - 322.6
   * - leaf buffer and wire
     - 36.7
     - 38.5
     - 361.1

The window that the specification leaves is narrow. With 5% OCV the latest clk_1g sink must stay at or below 333 ps
nominal (350 / 1.05), and for 80 ps of skew the earliest sink must stay at or above (1.05 x 330 - 80) / 0.95 = 280.5 ps
nominal when the latest is at 330 ps. The skew is taken as the latest late arrival less the earliest early arrival over
all three clocks, with no credit for the path that they share, both in the flow's report and in the clock-tree check.

Against this the built tree gives (run ``cts_trunks``, the clock-tree stage alone on the placed database of
``clean_1eba415``, flow's estimate):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - earliest, early ps
     - latest, late ps
     - limit ps
     - sinks
   * - clk_1g
     - 252.0
     - 346.4
     - 350
     - 3,366
   * - clk_d2
     - 230.7
     - 350.2
     - 420
     - 2,757
   * - clk_d4
     - 234.2
     - 361.1
     - 420
     - 9,991
   * - all
     - 230.7
     - 361.1
     - skew 80
     - skew 130.4

Insertion is inside its limits on every clock, and the skew is not. The trunk holds its match: the tap buffers' inputs
arrive between 209 and 229 ps (late), within 6 to 13 ps inside one clock. clk_d4 is the latest because its dense taps
hang up to six tap buffers on their last fork. Most of the spread sits under the taps. Gate clock pins arrive from
247 to 298 ps (late), of which 28 ps is the spread of the tap buffer outputs (a tap carries 1 to 18 drivers) and the
rest the drivers' loads and wires. From a gate's output to its latest sink takes 20 to 44 ps.

* The estimate takes every clock wire on M5. With M6 resistance on the clock wires the same tree read 19 ps less at the
  latest sink. The trunk is meant for M6 and M7 (11.9 and 12.5 ohm/um), but the clock layers are M4 to M7, so the
  router may still put legs on M4 and M5.
* In the flow's sessions, which load both corners in one timing mode, the early arrival of the divided clocks at SS
  leaves out most of the root gate's delay (1.8 ps early against 37.2 ps late on ICGx4). The tool computes a
  generated clock's source latency once a mode, early over both corners and late over both, so clk_d2 and clk_d4 take
  FF's early and SS's late source latency at either corner (``tests/two_corner``, run ``two_corner``). A session with
  one corner (the clock-tree check, the balance and skew stages) reads them right.

Balance on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The structure leaves the heavy branches late (the counter bank's clk_d4 taps: six tap drivers, ten gates a driver,
three leaves a gate) and the light ones early (a clk_d2 tap with three sinks), and its cells on the heavy branches are
already the strongest SLVT ones. So the skew is closed from below, on the routed database, by a stage of its own
(flow/mcp/skew.tcl, between the route and the ECO). Each clock buffer and gate, from the tree heads down, takes the
slowest of its SLVT, LVT and RVT flavours that keeps every sink below it under its clock's cap, and stops once its
earliest sink reaches the floor. The flavours share one layout, so no cell moves and no wire changes, and the stage
reads the route stage's SPEF, which gives the same figures as sign-off's parasitics.

* Floor: the latest sink of all less 77 ps, 3 ps inside the limit.
* Caps: 348.5 ps on clk_1g (limit 350) and 415 ps on the divided clocks (limit 420), or the latest sink of all if
  lower.
* One corner (SS) is loaded, for the reason in the bullet above.

The SS order of the sinks is not the FF order: cell delays shrink more than wire delays from SS to FF, so a branch of
mostly cells reads relatively earlier at FF. After the SS trim on the route of ``levels_scratch`` the skew was 76.7 ps
at SS and 81.5 ps at FF, with a clk_d2 sink earliest at FF that the SS trim did not see as early. The stage therefore
runs four one-corner sessions (``flow/mcp/skew.tcl``):

* the SS trim as above, which also writes each clock cell's branch window at SS;
* an FF trim to 76 ps: a cell whose branch starts before the FF floor takes a slower flavour, as long as its branch
  stays under the latest sink of all at FF, and its latest sink at SS, estimated as the SS figure plus the FF change
  times the branch's SS-to-FF insertion ratio times 1.25, stays under its clock's cap and under the latest sink of all
  at SS;
* the SS trim again, which corrects any estimate of the FF trim that was short (it found nothing to do on
  ``levels_scratch``);
* a report of the result at FF.

On the route of ``levels_scratch`` the FF trim moved 9 cells and the four sessions gave 76.7 ps at SS and 76.0 ps at FF
(``scripts/check_clock_tree.py``: 76.8 and 75.9 ps), run ``skew_ff_scratch`` in ``runs/clock_forks_ff.rst``.

On the route of ``clean_4225436`` the stage moved 320 of 2,700 clock cells and took the skew from 113.5 to 78.0 ps at
SS and from 76.2 to 64.2 ps at FF, with insertion at 348.4, 369.5 and 369.8 ps (run ``skew_flavours``). The skew is
then bound by clk_1g: its earliest sinks can't rise further without its latest passing the cap. A balance at the
clock-tree stage, before repair and routing, read 70 to 76 ps there (same run) and is the next step if that margin
runs out.

Levelled taps and the trunk rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter bank's clk_d4 taps set the latest sink on every route so far, and their nets moved most from one stage to
the next. The distribution therefore carries three changes (``runs/clock_levels.rst``):

* A tap driver takes at most five gates and a tap buffer at most four drivers. A tap with more drivers gets parallel
  tap buffers, each on a leg buffer of its own beside the depth-2 leg buffer, so that every path keeps ten cells.
* The spine, legs, tap nets and tap-driver nets carry a rule of twice the spacing on M6 and M7, and global
  routing gives every clock net that drives no register the layers M6 and M7. Leaf nets take the signal layers. The
  rule first had twice the width as well, which is not a legal width there: the deck forbids even multiples of the
  minimum width on M6 and M7, and the technology's width table allows 1, 5, 9, 13 and 17 times it. The signing run
  ``sign_a4f307b`` failed signoff's DRC on it; its route, extracted again at the layers' own width, read 77.1 ps of
  skew at SS against 76.4 ps, so the width bought almost nothing (``runs/sign_a4f307b.rst``). At the layers' own
  width the signing run ``sign_b338a54`` kept every trunk net on M6 and M7 (none has more than 10 um on M4 and M5)
  and passed signoff's DRC (``runs/sign_b338a54.rst``).
* The flavour balance of the section above runs first on the global routes' parasitics, to at most 68 ps with clk_1g
  at most 342 ps and the divided clocks at most 360 ps, and again on the routed database as a trim. clk_1g is balanced
  first, and the divided clocks are raised no further than its earliest sink.

On the global routes of one placement the latest sink came to 342.0 ps against 373.0 ps with the earlier tree, and
the balance took the skew from 111.0 to 67.9 ps, with clk_1g at 278.3 to 341.9 ps. The stage table of the latest
clk_d4 sink on those routes is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - master
     - late ps, stage
     - late ps, sum
   * - root mux
     - AO22x2
     - 46.3
     - 46.3
   * - root gate, first spine segment
     - ICGx4
     - 38.9
     - 85.2
   * - spine buffer, second segment
     - BUFx12f
     - 28.6
     - 113.8
   * - centre leg
     - BUFx12f
     - 26.2
     - 140.1
   * - depth-1 leg (13 inputs on its fork)
     - BUFx12f
     - 28.2
     - 168.3
   * - depth-2 leg and last fork
     - BUFx12f
     - 46.3
     - 214.6
   * - tap buffer
     - BUFx12f
     - 31.5
     - 246.1
   * - tap driver (4 gates)
     - BUFx12f
     - 25.9
     - 272.0
   * - gate (3 leaves)
     - ICGx4
     - 32.7
     - 304.7
   * - leaf buffer (12 sinks) and wire
     - BUFx8
     - 41.3
     - 346.0

clk_1g's latest sink on the same routes passes the same ten cells and ends at 308.6 ps. The clock-tree stage's
estimate, which takes every clock wire on M5 at one width, reads 340.9 ps for it and 387.8 ps for the latest clk_d4
sink. The twin legs shared the depth-1 leg of their quadrant, so that fork carried up to 13 inputs where a light one
carries two, and it cost the quadrant about 15 ps at the tap buffers (design review row 27). The twin legs now hang on
twin forks of their own (at most four twin legs each, beside the depth-1 leg buffer, on its input net), so no depth-1
fork carries more than four inputs and the depth-0 legs of clk_d4 carry five and six. On the same placement the
clock-tree estimate gives clk_1g 339.9 ps and clk_d4 362.3 ps, and the global route 341.5 ps for the latest sink, now
in a quadrant without twins (run ``forks_scratch``, ``runs/clock_forks_ff.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (latest clk_d4 sink, global route, twin forks)
     - master
     - late ps, stage
     - late ps, sum
   * - root mux
     - AO22x2
     - 46.3
     - 46.3
   * - root gate, first spine segment
     - ICGx4
     - 38.9
     - 85.1
   * - spine buffer, second segment
     - BUFx12f
     - 28.7
     - 113.8
   * - centre leg (5 inputs on its fork)
     - BUFx12f
     - 27.9
     - 141.7
   * - depth-1 leg (2 inputs on its fork)
     - BUFx12f
     - 29.1
     - 170.8
   * - depth-2 leg and last fork
     - BUFx12f
     - 44.2
     - 214.9
   * - tap buffer
     - BUFx12f
     - 29.2
     - 244.2
   * - tap driver (4 gates)
     - BUFx12f
     - 28.6
     - 272.8
   * - gate (3 leaves)
     - ICGx4
     - 31.9
     - 304.7
   * - leaf buffer (12 sinks) and wire
     - BUFx8
     - 36.8
     - 341.5

Trunk and power grid
~~~~~~~~~~~~~~~~~~~~

The M6 straps are pairs of 0.288 um at a 5.4 um pitch, which leaves 4.73 um (73 tracks) between pairs. The M7 straps
are pairs at a 10.8 um pitch, which leaves 9.87 um (154 tracks). With the global router's adjustment of 0.25 on both
layers, 55 M6 and 115 M7 tracks stay usable in every gap. A leg needs one track, or three with a rule of double width
and spacing, so the three clocks' legs fit in one gap of either layer.


Crossings
---------

Every path among the three functional clocks is timed. The setup window is the time from a launch edge to the next edge
of the capture clock in the worst phase. The uncertainty is the capture clock's: 30 ps into clk_1g, 50 ps into clk_d2
and 100 ps into clk_d4.

For the logic left in a window we take an SDFHx1 at SS with a 40 ps clock slew, which has 90 ps of clock to output
(94.5 ps derated) and 25 ps of setup. The launch and capture trees share only the 50 ps from the pin, so 5% OCV costs 14 ps on each of the
two 280 ps branches, 28 ps in all. We allow 20 ps of local skew between the trees where the two flops stand. The
logic and wire then get, after a 5% late derate:

.. list-table::
   :header-rows: 1
   :widths: 15 10 12 36 27

   * - crossing
     - window
     - logic left
     - signals
     - launch and capture
   * - clk_1g to clk_d2
     - 1 ns
     - 745 ps
     - deskew write pointers
     - side by side, east of the deskew columns
   * - clk_d2 to clk_1g
     - 1 ns
     - 764 ps
     - deskew read pointers (full)
     - side by side, east of the deskew columns
   * - clk_d4 to clk_1g
     - 1 ns
     - 764 ps
     - selection slots, write masks, control, soft resets
     - configuration group in the west strip, beside the selection logic
   * - clk_1g to clk_d4
     - 1 ns
     - 698 ps
     - port enable (``phase_set``), overrun increments
     - ``phase_set`` beside the port, overrun increments from the strip to the counters
   * - clk_d2 to clk_d4
     - 2 ns
     - 1,650 ps
     - feed queue write pointer and entries, alignment status and loss strobes
     - feed queues between the network and the engines
   * - clk_d4 to clk_d2
     - 2 ns
     - 1,698 ps
     - feed queue read pointer, channel mapping, soft resets
     - feed queues, configuration group near the network

The 1 ns crossings are the tightest paths in the block. Their long wires stay inside one domain, because a pointer or enable
is re-registered in its own clock next to the flop that captures it, so the crossing itself spans under 10 um. The
overrun increments are the one exception. They cross about 110 um from the strip to the counters in the port, which
with buffering and the counters' adders uses about 400 ps of the 698 ps. Hold at a crossing must cover 8 ps of
uncertainty, the 28 ps of OCV, the 20 ps of local skew and the hold time, about 70 ps, so hold repair will add delay
cells where a crossing flop feeds its capture flop directly.

The 20 ps of local skew is the plan's figure for two flops side by side. The flavour balance (section Balance on the
routed database) lifts early branches wherever they stand, so two flops of a crossing can sit on branches up to the
whole skew apart, 80 ps at most, and the logic left shrinks by up to 60 ps, on setup or on hold. This table has not
been reworked for it; every crossing path is timed with the built trees by signoff's slack check at every corner, and
``scripts/check_clock_pairs.py`` reports setup and hold by clock pair on the final database.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. Signoff allows these registers 30 ps around the
mean. A port register early by 30 ps, with a 5% early derate on its 300 ps clock (15 ps), leaves:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - port
     - delay
     - left inside
     - use
   * - ``otu_tap_*``, ``div_sync``, ``rst_n``
     - 400 ps in
     - 476 ps
     - input buffer and wire to the input register, no logic
   * - ``flexo_tap_*``
     - 500 ps in
     - 381 ps
     - the same
   * - ``mgmt_in_*`` and ``mgmt_out_ready``
     - 1.8 ns in
     - 1,933 ps
     - wire across the east port logic and the first decode
   * - ``mgmt_out_*`` and ``mgmt_in_ready``
     - 2.0 ns out
     - 1,677 ps
     - output flop to pin, no logic

The input figures take 4 ns or 1 ns, less the delay, the uncertainty, 25 ps of setup, the 30 ps offset and 15 ps of
derate, then divide by 1.05. The output figure takes 4 ns less 2.0 ns, 100 ps, a late launch (15 ps and 30 ps) and
94.5 ps of clock to output. Every port has ample room, so the tap input registers go in the strip right at the pins,
and the management flops in the middle of the east edge.

The minimum input delay of 30 ps sets hold. A tap register late by 30 ps and derated by 15 ps needs about 38 ps of path
behind the pin, counting 15 ps of hold time and 8 ps of uncertainty. The input buffer gives part of it, and we leave room
in the strip for one delay cell an input (1,376 cells, about 90 um2). The management inputs, with a minimum delay of 0,
need about 68 ps.

Latency and throughput
----------------------

Closing latency
~~~~~~~~~~~~~~~

The unit latencies in the data path sections add up to the table in section Closing latency. The clock phases between
them need care. A beat sampled at clk_1g edge ``b`` has its deskew write pointer updated three edges later. The first
clk_d2 edge after that sees it, the feed queue is written five clk_d2 edges after that, and the engine takes the word at
the first clk_d4 edge after the write. Counting ``b`` over the four clk_1g phases of a clk_d4 cycle, the first word is
taken 16, 19, 18 or 17 ns after ``b``. The worst, 19 ns, comes when the feed write lands on a clk_d4 edge, where the
reader sees it only one whole clk_d4 cycle later. These 4.75 clk_d4 cycles are the table's first three lines, so the
feed row is budgeted at a whole clk_d4 cycle and not at half of one.

Engine and egress rates
~~~~~~~~~~~~~~~~~~~~~~~

The workload of section Throughput offers 0.5 + 4/9 = 0.944 input words a clk_d4 cycle, 0.5 to engine 0 and 0.444 to
engine 1, each on one channel, so both engines run below their one word a cycle. Random content gains one stuffed zero
in about 62 bits, so a frame of 288 bytes (the mean) with one flag takes 36.7 input words. Each frame boundary inside a
word gives a second record, so the frame leaves as 37.7 egress words. The queue manager therefore writes and the egress
sends 0.944 x 37.7 / 36.7 = 0.97 words a cycle, a little less where a frame ends on a word boundary. That is under the
limit of one record a cycle. The margin is only 3%, so the two-record input buffers fill at frame ends and drain
between them.

The saturated rate in section Throughput is below one word a cycle because of the banks. The first word of a frame
picks the bank that the egress read leaves free, but every later word alternates from there. A continuation word that
meets the read on its bank waits a cycle, and when no other engine has a record for the free bank, that write cycle
is lost. An offered rate under one word a cycle leaves the writer idle cycles in which such a word catches up.

Narrow channels (two bytes a row, 16 channels an engine) need a context read and a write-back for every word, because
no channel repeats inside the four engine stages. Each engine then runs at 0.5 words a cycle, one word a row a channel,
so the two engines fill the egress with 1.0 word a cycle of 2 bytes, a quarter of the byte rate. Merging in the feed
queue needs the channel's newest word to be still queued, with a word ahead of it, when its next word arrives. Words
arrive one a channel a row in channel order, so a channel's next word comes 16 words after its previous one. The
8-entry queue has let the previous word go by then, and the rate stays at 2 bytes a word. With seven or fewer
channels of an engine backlogged in the queue, a channel's previous word is still there and the words merge.

Descriptor memory
~~~~~~~~~~~~~~~~~

The single port of ``mcp_descriptor_ram`` serves, for every page of four words:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - access
     - per page
     - when
   * - allocation
     - 0, at worst 1/4 list read
     - the free-page buffer holds one page or none
   * - link
     - 1 write
     - the old tail page's descriptor, at the next allocation or the frame end
   * - head read
     - 0 or 1 read
     - none while the egress keeps up and the head page is the tail page
   * - release
     - 0, at worst 1/4 list write
     - the free-page buffer holds seven pages or more

A page in and a page out cost 2 accesses in steady state and 2.5 at worst. A frame of ``w`` words in and ``w`` out at
one word a cycle needs 2.5 ceil(w/4) / w accesses a cycle at worst, which is at most 1 for every ``w`` of 3 or more
(0.83 at 3, 1.0 at 5, 0.63 at 8 and above). Frames of one and two words are limited to 0.4 and 0.8 words a cycle.
Free-list accesses have the port first, and a list word serves four pages, so they take at most a quarter of an
access a page each way. Link writes and head reads take turns on the rest, so neither the writer nor the egress is
held off by the other on short frames.

Tap rate
--------

We use these figures from ITU-T G.709 and G.709.1:

* An OTUC slice runs at 239/226 x 99.5328 Gbit/s = 105.258 Gbit/s. Its frame of 4 rows of 3,824 bytes (122,368 bits)
  lasts 1.163 us, so a slice sends one overhead row every 290.6 ns, 290 clk_1g cycles.
* A FlexO instance sends one tap beat a FlexO frame. The frame of 128 rows of 5,440 bits, FEC included, at 111.81
  Gbit/s lasts 6.23 us, 6,228 clk_1g cycles.

Beats of one framer on one instance are therefore at least 290 clk_1g cycles apart, and the interface rule of 4 cycles
holds with a factor of 72. Each holding queue takes at most one beat of each framer a cycle and writes one entry a
cycle. We checked every pair of arrival patterns over 14 cycles. With a spacing of 2 cycles or more the queue never holds
more than 2 entries, and with a spacing of 1 it grows without bound. The two entries are therefore enough at the rule
with a factor of 2 on the spacing.

Summed over both taps, at most one written row of a framer every 16 ns gets through, because a row of 32 bytes is four
egress words and the egress sends one word every 4 ns. Real framers stay far below this. All 32 selected bytes of every
OTUCn row give 110 MB/s and of every FlexO frame 5.1 MB/s, against the egress's 2,000 MB/s. At the rule limit both
framers together could offer 16 bytes a ns, eight times the egress. The feed queue stall and the 64 entries of each
deskew queue then absorb a burst of 64 beats an instance before the overrun count rises.

Power and IR drop
-----------------

Power
~~~~~

The macros take 13.6 mW at the specification's figures: 8 x 1.2 mW for the deskew macros and 5 x 0.8 mW for the others.
For the standard cells we estimate at TT, 0.7 V, without clock gating:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - part
     - estimate
     - basis
   * - clock (2,800 flops at 1 GHz, 1,500 at 500 MHz, 4,000 at 250 MHz)
     - 4.5 mW
     - 2 fF a sink with wire and tree
   * - logic
     - 1.2 mW
     - 41,700 cells, 1.5 fF, activity 0.1 at 400 MHz
   * - flop internal
     - 1.0 mW
     -
   * - leakage
     - 0.05 mW
     - LVT at TT
   * - total
     - about 7 mW
     -

The block then draws about 20.6 mW, 29 mA at 0.7 V, or 0.84 W/mm2 on average. The workload run gives the activity
that replaces these estimates. The hot spots are the deskew macros, at 6.1 uA/um2 under their footprint.

Drop and grid
~~~~~~~~~~~~~

The static drop is limited to 2% per rail, 14 mV at 0.7 V, from the bumps to the cells. The drops of the chip grid and
of this block add up, so we share the 2%: 0.5% (3.5 mV) for the block, measured from its M7 pins as signoff measures
it, and 1.5% (10.5 mV) for the chip's grid above M7 with its bumps. The block's own figure is held to 0.5%, though
signoff's bar for the level is the full 2%.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - layer
     - width
     - pitch (VDD and VSS pair)
     - use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - row rails
   * - M5
     - 0.12 um
     - 2.16 um
     - straps over cells and over the macros, joined to the macros' M4 supply pins
   * - M6
     - 0.288 um
     - 4.32 um
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - straps, the block's supply pins, 12 pairs across the core

With the platform's wire and via resistances, a distributed load fed from both ends of each span gives about 0.2 mV in
the standard-cell rows (three times the average current density) and about 1.5 mV (0.22%) over a deskew macro, where
the M6 span between M7 straps carries most of it. Doubling the M7 pitch to 21.6 um would raise the macro figure to
3.6 mV, over the block's share, so 10.8 um is the widest pitch we use. These are hand estimates, and the signoff IR
run on the routed block replaces them.
