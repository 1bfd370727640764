SRAM macro power by pin and access
==================================

The block holds 13 macros from the kit's example SRAM models. Eight deskew buffers (``fakeregfile_128x64``) are
written on the clk_1g tree and read on clk_d2. The two frame banks (``fakeram_256x64``), the two engines' context
memories (``fakeram7_64x256``) and the descriptor memory (``fakeram7_256x32``) are single-port macros on clk_d4.
The power check of run ``sign_b338a54`` (``sign_b338a54.rst``) gives 65.9 mW at TT on the workload run, and
51.0 mW of it is in the macros. The specification gives 1.2 mW for each deskew macro and 0.8 mW for each other
macro, 13.6 mW for all thirteen. Every macro figure below rests on these example models and is an estimate.

We split the macro power of that run by instance and pin class in an OpenROAD session of our own
(``scripts/macro_power.tcl``) on the power check's database, TT parasitics and activity file. The session zeroes the
transition density of one pin class after the other and takes the drop in each instance's internal power. The
access counts come from the same testbench run on the RTL with a bound counter (``scripts/macro_access.py``).

Power by macro and pin class
----------------------------

Figures in mW at TT, run ``sign_b338a54``. The Liberty columns are our session's. The last column is the power
check's own figure for the instance, which adds the ``[power] macro_mw`` entry of the limits file to the Liberty
figure.

.. list-table::
   :header-rows: 1

   * - instance
     - clock pins
     - clock
     - enables
     - address, data
     - leakage
     - Liberty total
     - power check
   * - ``g_deskew[0]`` to ``g_deskew[7]``, each
     - wclk (clk_1g), rclk (clk_d2)
     - 4.035
     - 0.003
     - 0
     - 0.129
     - 4.167
     - 5.37
   * - ``u_frame_ram0``, ``u_frame_ram1``, each
     - clk (clk_d4)
     - 0.673
     - 0.002
     - 0
     - 0.129
     - 0.803
     - 1.63, 1.61
   * - ``g_engine[0]``, ``g_engine[1]`` context, each
     - clk (clk_d4)
     - 0.673
     - 0.000
     - 0
     - 0.129
     - 0.802
     - 1.60
   * - ``u_descriptor_ram``
     - clk (clk_d4)
     - 0.673
     - 0.000
     - 0
     - 0.129
     - 0.801
     - 1.60
   * - all 13
     -
     - 35.64
     - 0.027
     - 0
     - 1.676
     - 37.34
     - 50.99

In a deskew macro 2.690 mW is on wclk and 1.345 mW on rclk, from the densities in the activity file (2.0e9 and
1.0e9 transitions per second). The power check's instance figures also hold the read data nets' switching power,
up to 0.024 mW a macro and 0.05 mW in all, which our session shows as zero. Our session reads the kit's macro
Liberty as the flow does, while the check reads copies with combinational clock-to-output arcs, and we have not
traced the difference further.

Why the figures depart
----------------------

The models charge the clock pins at every edge, whatever the enables do. Every example model has the same clock pin
energy and no ``when`` condition on it:

.. code-block:: text

   pin(wclk)   {
       ...
       internal_power(){
           rise_power(fakeregfile_128x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")

The enable, address and data pins cost 0.013 pJ a transition, and the leakage is 128.9 uW for every size. Clocks
therefore make 95.4% of the Liberty figure, and nearly all the rest is leakage. A deskew macro has two clock pins and one of
them runs at 1 GHz, so it comes out at 4.17 mW against the specification's 1.2 mW. A clk_d4 macro comes out at
0.80 mW, near the specification's 0.8 mW only because 1.345 pJ at 250 MHz happens to land there. The figure follows
the clock rate and the number of clock pins, not the size or the accesses.

The power check then adds the specification's figures on top of the Liberty figures, since ``macro_mw`` is added to
each instance of its macro. The 51.0 mW is 37.39 mW from Liberty and 13.60 mW from the specification, so the macros
are counted twice. The limits file is locked, so we leave this as it is and note it for the release's power table.

The address and data pins show no internal power in OpenSTA, although the models give them 0.013 pJ a transition
inside their ``bus()`` groups, so those columns stay at zero in our session. By the counts below they would add
0.54 mW over the thirteen macros (0.074 mW on address pins, 0.469 mW on data pins), so the Liberty total would be
37.89 mW.

Enable duty and data use
------------------------

Counts over the whole workload run (84,605 ns, 513 frames), on the RTL of 2830a59. A write is used when its word is
read before the next write to its address. A deskew read is used when the aligner takes its data, either as a row
that passes or fails the check, or as an instance that the hunt examines. A single-port read is used when it returns
a word that was written since reset. Every such read is loaded into a register that is used: the egress output, an
engine's stage 2 context, or the free-page buffer.

.. list-table::
   :header-rows: 1

   * - instance
     - clock cycles (write, read)
     - write duty
     - read duty
     - writes, of them read
     - reads, of them used
   * - ``g_deskew[i]``, each
     - 84,605, 42,302
     - 5.98%
     - 11.96%
     - 5,056, 5,056
     - 5,058, 5,058
   * - ``u_frame_ram0``
     - 21,151
     - 45.44%
     - 45.44%
     - 9,612, 9,612
     - 9,612, 9,612
   * - ``u_frame_ram1``
     - 21,151
     - 45.37%
     - 45.37%
     - 9,597, 9,597
     - 9,597, 9,597
   * - ``g_engine[0]`` context
     - 21,151
     - 0.24%
     - 0.08%
     - 51, 16 (32 unread at the end)
     - 16, 16
   * - ``g_engine[1]`` context
     - 21,151
     - 0.51%
     - 0.34%
     - 107, 72 (32 unread at the end)
     - 72, 72
   * - ``u_descriptor_ram``
     - 21,151
     - 0.29%
     - 0.03%
     - 61, 7
     - 7, 7

The duties agree with the activity file of the power check (wen_in 5.98%, ren_in 11.96%, frame ce_in 90.9% and
90.7%, context ce_in 0.32% and 1.03%, descriptor ce_in 0.32%). The file gives the share of time that a pin is high.
The context enable of engine 1 can rise at a clk_d2 edge inside a clk_d4 cycle (through ``head_valid`` of the
engine feed), so its time share is above its share of clk_d4 edges.

The deskew macros and the frame banks use every access. The unread context writes are the clearing sweep after a
reset and the contexts that are still open when the run ends. The descriptor writes are 43 sweep writes of the free
list, 8 list spills and 10 link writes. The free list is read only when the free-page buffer runs low (7 list reads).
None of the 10 link writes is ever read. In each of them the channel's head is on the page being linked, so the head
takes the link into its descriptor copy (``link_copy``) and never reads that page's descriptor from memory. The backlog
run shows the same, with 169 link writes and none read.

Gating
------

Only the descriptor link writes are accesses whose data is never used. We tried gating them in
``mcp_queue_manager``: a link write whose channel takes the link into its head copy (``link_copy``) leaves
``descriptor_enable`` low, and the port slot, the write enable, the address and the data stay as they were. With it
the workload makes 51 descriptor writes instead of 61, nothing else in the counts moves, and the bench and design
checks pass with the locked testbench.

We did not take the change. By these models it saves nothing that shows: a skipped write saves two ce_in transitions
at 0.013 pJ, and the clock pin is charged as before, so the estimate on the old layout is the same to 0.001 mW. The
skipped write is also invisible at every port by construction, since its word is never read, so any mutant of the new
condition would survive the testbench.

What would save power is gating the macro clocks. Since the clock pin is charged at every edge with CE low, a clock
gate in front of each macro clock pin, opened by that macro's own enable, would keep only the pulses of cycles with
an access. From the counts this gives 6.05 mW for the thirteen macros, down from 37.89 mW, so it saves 31.8 mW
(3.88 mW of it left in the deskew macros and 2.18 mW in the others). We propose it for a later release and do not
change the clocks here, because it adds 21 gated nets to the trees. These are 8 gates on clk_1g for wclk, enabled
by ``ram_write_enable[i]``, 8 on clk_d2 for rclk, enabled by ``ram_read_enable[i]``, and 5 on clk_d4, enabled by
``frame_ram0_enable``, ``frame_ram1_enable``, ``context_enable`` and ``descriptor_enable``. Each gate would be an
``mcp_clock_gate`` with ``scan_en`` as test enable, as the other gates are. Its cost:

* The kit's ICGx4_ASAP7_75t_SL takes about 25 to 30 ps at SS into a macro clock pin (25 fF), unless the flow puts the
  gate where a leaf buffer now stands. At 6_route the macro clock pins arrive at 266.9 to 320.1 ps on clk_1g, 240.0
  to 327.5 ps on clk_d2 and 246.6 to 330.5 ps on clk_d4 (``6_route_clock.rpt`` of ``sign_b338a54``, SS with derates),
  against the 350 ps and 420 ps insertion limits. A later macro clock also delays the deskew read data into the byte
  order, whose paths span the block.
* Each enable becomes a path into a gate, which must settle before the gate's clock edge. ``ram_write_enable[i]``
  is a compare of the write pointer with the synchronized head, and it would time at 1 ns.
* 21 cells of 0.31 um2, each charged a few fJ an edge against the model's 1.345 pJ.
* A change of the clock distribution, which gets the same design review as the rest of the architecture and a full
  sign-off run.

Note also that a compiled SRAM usually does almost nothing on a clock edge while CE is low. With such a model the
enable duties above would already be the macros' power, and gating the clocks would save far less than these
models suggest.

Power by part
-------------

Figures in mW at TT on the workload. The column before is the power check of ``sign_b338a54``. The other column is
an estimate on the same layout for the proposed clock gating, which leaves out the gates' own power.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - macro clocks gated (estimate)
   * - SRAM macros, Liberty
     - 37.39
     - 5.55
   * - SRAM macros, ``macro_mw`` added by the check
     - 13.60
     - 13.60
   * - clock
     - 5.57
     - 5.57
   * - sequential
     - 5.33
     - 5.33
   * - combinational
     - 4.00
     - 4.00
   * - total (leakage 1.93 inside the parts)
     - 65.90
     - 34.06

The gated column takes the count's saving of 31.84 mW from the Liberty figure. The count charges the access pins
that OpenSTA leaves out, and the saving concerns only the clock pins, so this difference does not matter here.

Commands
--------

.. code-block:: text

   signoff run signoff/mcp.toml --only design,bench -j 3 --out build/signoff/power     # 2830a59, then the trial
   THREADS=2 scripts/macro_access.py BUILD                                            # 2830a59, then the trial
   THREADS=1 DB=$S/layout/final.odb SPEF=$S/parasitics/TT.spef ACTIVITY=$S/activity/activity.tcl \
       OUT=BUILD/macro_power.tsv openroad -no_splash -no_init -exit scripts/macro_power.tcl

``$S`` is the power check's work folder of ``sign_b338a54`` (``build/signoff/mcp``). Both signoff runs printed the
same lines:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 30 s
   SIGNOFF PARTIAL mcp (not signed off): 2 passed

The five further runs of the testbench that count for coverage and mutants (count_bursts, count_engines,
count_edges, overrun_realign, overrun_every) also print BENCH PASS on the trial RTL, in the count's own build. The
testbench is the locked one, unchanged.

Not run
-------

* No synthesis, layout or power check of the trial change, which was not taken.
* No coverage, mutants, equivalence or lock check. The lock compare needs the locked files beside the checkout.
* The clock gating is proposed only. Its figures are estimates from the counts and the example models.
* The read data switching that the power check shows and our session does not (0.05 mW) is not explained.
