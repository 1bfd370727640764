make signoff from a fresh checkout, first try
=============================================

Run ``clean_78d363d`` is ``make signoff`` in a fresh clone of commit 78d363d with an empty build folder, started at
03:21 with nothing else on the machine but short global routing tries. It carried every change since ``signoff_first``:
register arrays mapped to flops before synthesis, the global routing layer adjustments of try B
(``grt_layers.rst``), repair_design after global routing, 30 ps more hold margin at port-fed endpoints, the root
counter in the middle of a chain, at most 20 sinks on a clock gate of its own, and the router's stock limit of 64
iterations.

The flow stopped in the routing stage, before detailed routing, so the sign-off step that followed judged no layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 103,644 cells (104,680 before the register array change)
   * - placement
     - 16 chains over 16,093 flops with 4 lockup latches, 52.6% placed, setup WNS +173 / +85 / +278 ps
   * - clock tree
     - 145 gates drive their sinks straight; insertion at SS with derates 390 to 483 (clk_1g), 375 to 482
       (clk_d2), 390 to 508 ps (clk_d4); 10,130 hold cells; setup WNS -173 / +31 / +170 ps
   * - global routing
     - no overflow after 38 extra iterations (44 minutes), 1,245,522 um; M2 52.7%, M3 63.3%, M4 38.6%, M5 46.8%
   * - repair on global routes
     - repair_design mended 470 slew and 21 capacitance faults with 1,162 buffers; 890 hold cells in four rounds
   * - check_placement
     - failed (below)

Two faults
----------

The clock tree stage's setup miss is one path, from the lockup latch ahead of the divider counter to the counter's
scan input:

.. code-block:: text

   Startpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by clk_1g)
   Endpoint: u_clock_root.root_phase[1]_reg (rising edge-triggered flip-flop clocked by clk_1g)
     1022.8 v scan_lockup_2_0/CLK (DLLx3_ASAP7_75t_L)
     1152.2 v u_clock_root.root_phase[1]_reg/SI (SDFHx1_ASAP7_75t_L)
     1030.2 ^ u_clock_root.root_phase[1]_reg/CLK
     -173.1   slack (VIOLATED)

The latch opens on the falling edge at the tree's latency (about 520 ps), and the counter is clocked at the root mux
(30 ps), so the path has half a cycle less that lead. signoff times scan inputs in functional mode, so it would have
failed there too. A step into the counter needs no latch: the counter's clock leads every tree, so hold into it is
safe. Commit 9c756d7 stitches that step without a latch, and the floorplan check accepts it and rejects a counter flop
next to a scan port.

The routing stage then stopped on the placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_clock_root.u_root_mux.u_cell (AO22x2_ASAP7_75t_SL) overlaps scan_lockup_2_1 (DLLx2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

``place_clock_root`` had fixed the lockup latch after the counter (a load of the root mux) abutting the mux, FIRM, and
repair upsized it in place from DLLx1 to DLLx2. The legalizer moves no fixed cell. Commit 1eba415 leaves the latch to
the legalizer and gives each fixed root cell a slot of twice its width. Setting the cells dont_touch was tried on the
clock tree database and refused: odb then rejects the pin edits of hold repair (ODB-0370).

Global routing took 44 minutes to clear overflow at try B's adjustments on this placement. On the same clock tree
database, global routing alone at try A's (M2 0.5, M3 0.45, 0.25 above) cleared it in 17 extra iterations with M2 and
M3 demand of 283,624 and 508,819. Commit 1eba415 takes try A.

What the sign-off step saw
--------------------------

With no final database, most checks could not run and failed as errors. lock, size, design, bench and coverage
passed; the run was stopped during mutants. Nothing here is a sign-off figure of the layout.
