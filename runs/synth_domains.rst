Synthesis mapped by clock domain
================================

ABC maps the whole block against the clk_1g period (``abc -D 1000``), although most of the logic runs on clk_d2 and
clk_d4. We tried mapping each gate against the period of its own clock, to see whether the divided clocks' logic
comes out smaller. It does not, so the flow keeps the single target.

Both netlists were built from one copy of the RTL, taken before the comparison, with ENGINES = 2 at SS and LVT::

    make BUILD=build/synth2/before RTL_FILES="<copy of the design file's list>" synth
    make BUILD=build/synth2/after RTL_FILES="<the same list>" synth

Mapping by clock
----------------

``read_slang`` already returns the block as one flat module, so there is no unit hierarchy for ``abc`` to work on
module by module. We sorted the gates by clock instead, after flop mapping:

* The clk_d2 and clk_d4 trees were traced from the divider gates through every clock gate
  (``select ... %co*:+[GCLK,CLK]``). Every other flop and clock gate is on clk_1g or the root clock.
* Each gate took the fastest clock among the registers of its fan-in and fan-out cones (``%cie*``, ``%coe*``), so a
  crossing took the shorter period. The deskew macros counted as clk_1g at their inputs and clk_d2 at their outputs,
  and the other macros as clk_d4.
* The tap, control and scan pins counted as clk_1g. The fan-out of the management inputs counted as clk_d2, because
  they arrive 1.8 ns into the clk_d4 cycle.
* ``abc`` then ran three times: ``-D 1000`` on 15,418 gates, ``-D 2000`` on 29,073 and ``-D 4000`` on the remaining
  92,807.

This follows the units (tap selection, deskew write side and clock root at 1 ns, alignment, byte order and the
feed's write side at 2 ns, engines, queue manager and management port at 4 ns), and it splits the units that run on
two clocks (deskew, engine feed, reset) by side. The flop names came out the same as before, apart from four unnamed
flops whose numbers changed.

Results
-------

Areas include the 13 macros (6,954 um2 in ``cells.rpt``). Slack is the worst setup slack of the paths into each clock.
It comes from OpenSTA on the flat netlist with ``constraints/mcp_func.sdc``, the SS libraries read as the flow library
reads them, ideal clocks and no wire load.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - BUFx2
     - area (um2)
     - clk_1g slack (ps)
     - clk_d2 slack (ps)
     - clk_d4 slack (ps)
   * - flat, ``-D 1000`` (before)
     - 103,857
     - 9,673
     - 20,595
     - 389.9
     - 390.1
     - 652.3
   * - by clock, 1000, 2000, 4000 (after)
     - 105,483
     - 9,811
     - 20,669
     - 389.9
     - 309.0
     - 651.8
   * - by clock, 1000, 1600, 3200
     - 105,483
     - 9,811
     - 20,669
     - 389.9
     - 309.0
     - 651.8
   * - flat, ``-D 4000``
     - 103,857
     - 9,709
     - 20,587
     - 389.9
     - 390.1
     - 652.3

The margins needed at this stage are 150, 300 and 600 ps. Mapping by clock added 1,626 cells and 73 um2, and it cut
the clk_d2 margin from 390 to 309 ps. Both figures show that the split costs something and the longer targets give
nothing back.

Why the target does not matter
------------------------------

ABC's area recovery stops short of every target that we tried. The netlists mapped with 2000 and 4000 and with 1600
and 3200 were identical, byte for byte, so the third row repeats the second. The clk_d2 set reached the same delay
under both targets::

    ABC: + &nf -D 2000
    ABC: WireLoad = "none"  Gates =  18733 ( 18.2 %)   Cap =  2.0 ff (  2.8 %)   Area =     1901.87 ( 93.3 %)   Delay =  1030.24 ps

A flat ``-D 4000`` gave the same cell count as ``-D 1000`` and 8 um2 less area. The flat run itself reports a slowest
path of 1.73 ns, which is longer than its 1 ns target::

    ABC: WireLoad = "none"  Gates =  87321 ( 17.3 %)   Cap =  2.0 ff (  3.0 %)   Area =     8846.52 ( 93.0 %)   Delay =  1729.40 ps

Splitting the block costs cells because every signal between two sets becomes an ABC input or output. Logic is then
no longer merged or restructured across those signals, and each set starts its paths at time zero. The worst clk_d2
path (``u_byte_order.g_emit[1].u_emit.channel`` into ``u_deskew.g_align[0].u_align.read_pointer``) crosses such a
boundary, because part of the read-pointer logic also reaches clk_1g registers.

The BUFx2 cells are ABC's fanout buffering (its ``buffer`` step), apart from 92 that ``insbuf`` places at ports. We
mapped once without that step, only to find their cause. That netlist had 94,240 cells, but its slack was -906 ps on
clk_1g, -1,312 ps on clk_d2 and -133 ps on clk_d4, on unbuffered reset and pointer nets, so the buffers are needed and
the delay target does not cause them.

Outcome and open points
-----------------------

The flow keeps the flat mapping at 1 ns. Only the comment above the ``abc`` command in ``flow/synth.tcl`` changed.

* A hierarchical read (``read_slang --keep-hierarchy``, marked experimental) was not tried. Since the targets do not
  change the mapping, we expect it to lose cells at the unit boundaries as the split did.
* The runs with 1600 and 3200, with a flat 4000 and without buffering were mapped from a checkpoint. That checkpoint
  was written by the unchanged first part of the script. The "after" row was also built in full by ``make``, and its
  netlist matched the checkpoint run exactly.
* No wire load, no clock tree and no hold were judged. Equivalence was not run.
* The RTL copy differs from the current tree in ``mcp_delineator_segment.sv`` and ``mcp_queue_manager.sv``, so the
  cell counts are those of the copy.
